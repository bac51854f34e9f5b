STATUS overflow flag
====================

This request adds ``STATUS.OVERFLOW`` in bit 5 of ``STATUS`` (0x041). The bit
is set when a window is discarded because its ring slot still holds an unread
window, and you clear it by writing 1 to bit 5, the event winning as for bits
1 to 3. ``STATUS.DISCARDED`` does not tell an overflow from a restart, and a
host that tunes its input rate in the lab needs to know which, so this is the
kind of register change asked for after tape-out. It is a rehearsal of the
metal-only flow: the released RTL and documents stay as they are.

It takes a spare DFF and seven gates: two AOI21, two NOR2, two INV and an
OAI21. The event is the input writer's registered ``drop_event`` with either
``discard_events`` bit, since a restart drops no beat in the cycle of its
discard. The flag joins the read data at the D pin of
``u_bridge.held_rdata[5]``, which moves to the new net. No register pin
carries the STATUS write strobe or the inverted STATUS access, so the request
takes them from two synthesized cells, ``_30092_/Y`` and ``_29498_/Y``, which
hold for the release 1.2 top alone. They were found by evaluating every net
fed by the bridge's held address and write registers, its request synchronizer
and acknowledge level, and the two resets that gate the access, over all their
values. Each is the only net with its function.

On the release 1.2 base, ``make top_meco ECO=top_status_overflow`` maps the
cells onto spares of five groups, reroutes 21 nets and proves the ECO'd
netlist equal to this RTL. Before any layout, ``make -f tools/eco.mk
ECO=top_status_overflow BASE_NETLIST=BUILD/mlse_top/final.v EQ_OUT=DIR
eco_dryrun`` proves the change on the base netlist with new cells. With the
A2 and B pins of ``rdata5_merge`` swapped, the proof fails.
