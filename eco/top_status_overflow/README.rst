STATUS overflow flag
====================

This request adds ``STATUS.OVERFLOW`` in bit 5 of ``STATUS`` (0x041). The bit
is set when a window is discarded because its ring slot still holds an unread
window, and you clear it by writing 1 to bit 5, the event winning as for bits
1 to 3. ``STATUS.DISCARDED`` does not tell an overflow from a restart, and a
host that tunes its input rate in the lab needs to know which, so this is the
kind of register change asked for after tape-out. It is a rehearsal of the
metal-only flow: the released RTL and documents stay as they are.

It takes a spare DFF and eight gates: two AOI21, three NOR2, two INV and an
AO22. The event is the input writer's registered ``drop_event`` with
either ``discard_events`` bit, since a restart drops no beat in the cycle of
its discard. The flag joins the read data at the D pin of
``u_bridge.held_rdata[5]``, which moves to the new net.

No register pin carries the STATUS write strobe or the inverted STATUS
access, so the request names them by function. The strobe is
``pin:@status_write``. The inverted access is taken as the OR of two terms,
``pin:@status_access_n.0`` and ``pin:@status_access_n.1``, whose NOR2 gives
the access, because the new release's synthesis builds it from two nets (the
access with the low address nibble, and the high address byte) and keeps
neither their OR nor its complement. The base read data of bit 5, which
arrives last, passes the AO22 alone, with its B2 pin tied high. ``scripts/eco_request.py``
finds the nets in the base netlist through ``scripts/eco_nets.py`` before it
writes the request for the layout step. The script evaluates every net that
is a function of the bridge's held address and write registers, its request
synchronizer and acknowledge level, and the two resets that gate the access,
over all their values. For each function it takes the one net that has it.
For the two terms it takes that net with the second term tied low, or else
the one pair of nets whose OR has the function and which the D cone of one of
its users holds. It fails when no net or pair has the function, when more
than one has it, or when the net reaches the D pin of none of the registers
that the released RTL feeds from it (the STATUS flags that a write of 1
clears, and bits 0 to 4 of ``u_bridge.held_rdata``).

.. list-table::
   :header-rows: 1

   * - base
     - ``status_write``
     - ``status_access_n.0``
     - ``status_access_n.1``
   * - release 1.2 top, 1.25 GHz grade
     - ``_42999_/Y``
     - ``_29114_/Y``
     - tied low
   * - new release top, product
     - ``_38538_/Y``
     - ``_29425_/Y``
     - ``_29439_/Y``
   * - new release top, 1.25 GHz grade
     - ``_42498_/Y``
     - ``_29636_/Y``
     - tied low

Before any layout, ``make -f tools/eco.mk ECO=top_status_overflow
BASE_NETLIST=BUILD/mlse_top/final.v EQ_OUT=DIR eco_dryrun`` proves the change
on the base netlist with new cells. It passes on the three bases of the
table, each against the RTL that it was built from. With the A1 and B1 pins
of ``rdata5_merge`` swapped, the proof on the product base of this release
ended undecided after 326 s, which the flow counts as a failure.
The metal-only flow ran the request on the bases of this release
(``r23_eco_rehearsal``).

Directed test
-------------

``test/top_status_overflow_tb.sv`` drives the top's input and register port.
It checks that a restart or a dropped beat alone leaves the flag clear, that a
burst of 80 windows at the full beat rate sets it, that it stays set, that
writes of 0 to bit 5 leave it and a write of 1 clears it, that
``reg_rst_n`` alone leaves it and ``rst_n`` clears it, and that bit 5 of
``SHADOW_FIELD`` reads as written with the flag set or clear. ``make -f
tools/eco.mk ECO=top_status_overflow meco_sim`` runs it on this RTL and on the
ECO'd netlist (``ECO_NETLIST``, by default the metal-only flow's
``BUILD/mlse_top/eco/top_status_overflow/final.v``) with the routed tiles
(``ECO_SIM_TILE``). The run fails on the released RTL
(``ECO_SIM_DESIGN=released``), on the base netlist and on the dry run's netlist
with two pins of ``rdata5_merge`` swapped. ``make top_meco_sim
ECO=top_status_overflow`` runs both on the metal-only flow's netlist of the
grade that ``GRADE`` selects.
