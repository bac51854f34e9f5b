STATUS overflow flag
====================

This request adds ``STATUS.OVERFLOW`` in bit 5 of ``STATUS`` (0x041). The bit
is set when a window is discarded because its ring slot still holds an unread
window, and you clear it by writing 1 to bit 5, the event winning as for bits
1 to 3. ``STATUS.DISCARDED`` does not tell an overflow from a restart, and a
host that tunes its input rate in the lab needs to know which, so this is the
kind of register change asked for after tape-out. It is a rehearsal of the
metal-only flow: the released RTL and documents stay as they are.

It takes a spare DFF and seven gates of two neighbouring groups: two AOI21,
two NOR2, two INV and an OAI21. The event is the input writer's registered
``drop_event`` with either ``discard_events`` bit, since a restart drops no
beat in the cycle of its discard. The flag joins the read data at the D pin of
``u_bridge.held_rdata[5]``, which moves to the new net and has 209 ps of setup
slack at SS. Two nets come from synthesized cells and hold for release 1.1's
top alone: ``_29020_/Y`` (STATUS write strobe) and ``_29324_/Y`` (STATUS
access, inverted). They were found by evaluating every net fed by the
bridge's held address, write and access registers over all their values.

On release 1.1's routed top, ``make -f tools/eco.mk ECO=top_status_overflow
BASE_NETLIST=BUILD/mlse_top/final.v EQ_OUT=DIR eco_dryrun`` proves the patch
in 15 s, and in 19 s with the cells on spare instances. With the A2 and B
pins of ``rdata5_merge`` swapped, the proof fails.
