Tile waits for a window start
=============================

With this request the tile drops every feed beat after its reset until a beat
with ``feed_start`` arrives, and takes beats as before from that beat on. The
released tile takes a beat without a start after reset as a window, and
decodes it against a table bank and reorder slot that no start has set. The
top never feeds a tile like this, but a bring-up test that resets a tile in
mid-traffic can, and the words then carry an unknown ``dec_slot``. A guard at
the port is the kind of small fix asked for after tape-out, and the ports do
not change. It is a rehearsal of the metal-only flow: the released RTL and
documents stay as they are.

It takes a spare DFF, two AO22 of two neighbouring groups and an INV. Every
net is a register pin, found by tracing the D cones of the feed port
registers: the D pins of ``u_feed.port_valid`` (``feed_valid`` with the feed's
reset, which moves to the new net) and ``u_feed.port_start`` (``feed_start``),
and the QN pin of ``u_reset.reset[0]``. Both D nets come after the ports' hold
buffers, so the new paths keep that hold delay, and the routed tile has 595 ps
of setup slack at SS for the AO22 that they gain.

On the release 1.2 base, ``make tile_meco ECO=tile_wait_for_start`` maps the
cells onto spares, reroutes nine nets and proves the ECO'd netlist equal to
this RTL. Before any layout, ``make -f tools/eco.mk ECO=tile_wait_for_start
BASE_NETLIST=BUILD/mlse_tile/final.v EQ_OUT=DIR eco_dryrun`` proves the change
on the base netlist with new cells. With the A2 and B2 pins of
``started_set`` swapped, or against the released RTL, the proof fails.
