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

On the 1.25 GHz grade (``GRADE=1250``) the request names the same register
pins, and the layout step maps its cells onto the spares of that grade's
base, ``BUILD/g1250/mlse_tile/final.odb``. The dry run patches that base, but
its proof ends with no answer (exit 2) after about 45 s, as does the same
proof of the unchanged base against the released RTL, so the grade's
``meco_equiv`` is not expected to pass as it stands.

Directed test
-------------

``test/tile_wait_for_start_tb.sv`` drives the tile's feed and table ports with
the windows and tables of ``tests/cases``. It sends a window's worth of beats
without a start after the first reset, then two windows back to back, then
resets the tile 16 beats into a window and sends the rest of its beats without
a start, then a window on the other table bank. It fails on any word that
comes while no window is started, and checks the words of the three windows
against the model's. ``make -f tools/eco.mk ECO=tile_wait_for_start meco_sim``
runs it on this RTL and on the ECO'd netlist (``ECO_NETLIST``, by default the
metal-only flow's ``BUILD/mlse_tile/eco/tile_wait_for_start/final.v``). The
run fails on the released RTL (``ECO_SIM_DESIGN=released``), on the base
netlist and on the dry run's netlist with the A2 and B2 pins of
``started_set`` swapped. ``make tile_meco_sim ECO=tile_wait_for_start`` runs
both on the metal-only flow's netlist of the grade that ``GRADE`` selects.
