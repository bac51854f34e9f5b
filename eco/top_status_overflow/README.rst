STATUS overflow flag
====================

This request adds ``STATUS.OVERFLOW`` in bit 5 of ``STATUS`` (0x041). The bit
is set when a window is discarded because its ring slot still holds an unread
window, and you clear it by writing 1 to bit 5, the event winning as for bits
1 to 3. ``STATUS.DISCARDED`` does not tell an overflow from a restart, and a
host that tunes its input rate in the lab needs to know which, so this is the
kind of register change asked for after tape-out. It is a rehearsal of the
metal-only flow: the released RTL and documents stay as they are.

It takes a spare DFF and ten gates: two AOI21, three NOR2, three INV and two
NAND2. The event is the input writer's registered ``drop_event`` with
either ``discard_events`` bit, since a restart drops no beat in the cycle of
its discard. The flag joins the read data of bit 5 as a set term, the
NAND2 ``rdata5_set`` of the STATUS access and the flag, which is low when
bit 5 must read 1.

The base read data of bit 5 arrives last at the D pin of
``u_bridge.held_rdata[5]``, so the request does not put a gate in front of
that pin. It names a merge: the set term is ORed into the data at the pin,
at the place in the base's read logic with the most setup slack. The
candidates are the pin itself, each input of the inverter or NAND gate that
drives it, and each input of an AND gate behind those whose output has that
one load. At an input the base net is ANDed with the set term by a spare
NAND2 and INV, and the pin moves to their output; at the register pin the
base data is inverted and NANDed with the set term. ``flow/common/merge_point.tcl``
lists the candidates with their slack on the routed base in each mode, and
``scripts/eco_request.py`` takes each candidate's worse slack of the two
modes and the candidate with the most. The two cells are mapped before the
request's own cells, since they sit on the base's timed path.

No register pin carries the STATUS write strobe or the inverted STATUS
access, so the request names them by function. The strobe is
``pin:@status_write``. The inverted access is taken as the OR of two terms,
``pin:@status_access_n.0`` and ``pin:@status_access_n.1``, whose NOR2 gives
the access, because release 1.3's synthesis builds it from two nets (the
access with the low address nibble, and the high address byte) and keeps
neither their OR nor its complement. ``scripts/eco_request.py``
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
   * - release 1.3 top, product
     - ``_38538_/Y``
     - ``_29425_/Y``
     - ``_29439_/Y``
   * - release 1.3 top, 1.25 GHz grade
     - ``_42498_/Y``
     - ``_29636_/Y``
     - tied low

Before any layout, ``make -f tools/eco.mk ECO=top_status_overflow
BASE_NETLIST=BUILD/mlse_top/final.v EQ_OUT=DIR eco_dryrun`` proves the change
on the base netlist with new cells. The dry run has no timing, so it merges
at the register pin; the layout's merge point is proven after the layout. On
the product base of release 1.3 the dry run passed (27 s), and with the set
term's NAND2 turned into a NOR2 it ended not equivalent (82 s), and the
directed test failed on that netlist. The metal-only flow ran the request
on the bases of release 1.3 (``r26_eco_merge``; the earlier request with an
AO22 in front of the pin in ``r23_eco_rehearsal``).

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
(``ECO_SIM_DESIGN=released``), on the base netlist, on the dry run's netlist
of the earlier request with two pins of its AO22 swapped, and on the dry
run's netlist with the set term's NAND2 turned into a NOR2. ``make top_meco_sim
ECO=top_status_overflow`` runs both on the metal-only flow's netlist of the
grade that ``GRADE`` selects.
