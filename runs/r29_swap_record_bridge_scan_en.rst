Owed swap record, bridge read data and scan_en in shift: both grades again
==========================================================================

Release 1.4's top had two faults, and its sign-off timed ``scan_en`` in no
mode:

* A load that ended with no window dispatched owed its ``SWAP_WINDOW``
  record to the next dispatch, and a later ``COMMIT`` did not drop it. A
  window dispatched while the next set loaded was recorded as that set's
  first, with ``STATUS.SWAP_VALID`` set while ``PENDING`` was, although it
  takes the older set.
* The register bridge's core half cleared its copy of the read data with its
  own reset, about four ``clk`` cycles after ``reg_rst_n`` fell, while the
  ``reg_clk`` half could still copy it with an acknowledge in its
  synchronizer. Such an acknowledge carried 0.
* Both levels' shift-mode constraints held ``scan_en`` at 1 and the
  functional ones at 0 under sign-off, so no path started at that port.

This run mends the first two in the RTL (commits ``89880b9`` and
``8984efa``), frees ``scan_en`` in the shift mode (``2fe0bcd`` and
``2d316a3``), and lays out and signs off both grades again on a machine
whose build folder started empty.

Tests of the two faults
-----------------------

Two runs were added to the testbench first (``de64aa8``) and run alone in
the simulator on the RTL of release 1.4 and then on the mended RTL, at
889 ps::

  release 1.4's RTL, test=swap_after_idle_load:
  MISMATCH ... STATUS 00000011 while the strong-chirp set loads, after a window of the typical set; expected 00000001
  MISMATCH ... STATUS after the load, before a window has taken the new set (address 041): read 00000010, expected 00000000 under mask ffffffff
  BENCH FAIL

  release 1.4's RTL, test=read_at_reg_reset:
  MISMATCH ... read of SHADOW_TAP0 acknowledged with 00000000, expected 00b201af (reg_rst_n low since 5.6 ns after the edge)
  ... 30 such mismatches in 48 reads
  BENCH FAIL

  mended RTL:
  test=swap_after_idle_load: BENCH PASS
  test=read_at_reg_reset: 42 reads acknowledged after reg_rst_n fell, 6 never acknowledged
  test=read_at_reg_reset: BENCH PASS

At the grade's 800 ps both runs failed the same way on release 1.4's RTL
(``swap_after_idle_load`` with the same two mismatches; ``read_at_reg_reset``
with 32 reads acknowledged with 0, of 44 acknowledged after ``reg_rst_n``
fell) and passed on the mended RTL.

In the design files each follows a released run after both resets:
``test=swap_timing`` by ``swap_after_idle_load`` and ``test=reg_reset`` by
``read_at_reg_reset``. Sign-off's bench ran them at both grades' clocks
(below).

scan_en in the shift mode
-------------------------

The first attempt left ``scan_en`` free in both shift constraints with its
2.0 ns against ``clk``. At the top, ``scan_en`` also reaches the register
port's scan flops on ``reg_clk``, where the bridge's crossing bound of one
core period applied to the 2.0 ns input delay, and the flow's shift report
read -2423.4 ps. False paths through the port in place of that bound
passed timing but failed sign-off's ``constrained`` check in both grades,
since a crossing must keep a bound::

  fail crossings/shift: clk to reg_clk: no bound on the paths to u_bridge.held_addr[0]$_DFFE_PP_/SE, ... and 72 more; reg_clk to clk: no bound on the paths to g_input_ram[0].u_bank.u_gate.u_icg/SE, ... and 9924 more

The constraints now give ``scan_en`` its 2.0 ns and hold of 0 against each
clock, and bound the crossing of one clock's delay into the other clock's
registers by one tester cycle (``set_max_delay 5000 -ignore_clock_latency``),
hold left out as for the bridge's crossings. With ``scan_en`` free, the
reset pins reach their synchronizers through the scan flops' data inputs in
the shift mode, which the ``crossings`` check flagged, so the reset crossing
has a shift-mode entry of its own. The early run on the synthesized top has
no scan flop on ``reg_clk``, so the bound there matches no path; that item
is listed open in ``signoff/pending`` for the early run alone.

On the product's routed top, before sign-off, from the router's timer at
SS: ``scan_en`` reaches the tiles' pins with +1712.6 ps of setup slack, the
register port's registers with +2100.0 ps and the core registers' crossing
bound with +1846.2 ps; inside the tile, the clock gates' test enables have
+2514.5 ps.

Both tiles' shift sign-off moved only the record's ``exceptions`` (2 to 1)
and ``timed_endpoints`` (17,610 to 22,049), renewed with ``--record`` from
the timing group (commit ``8e03455``). The tile's post-route ECO stage ran
again under the new shift constraints and changed nothing: both tiles'
final DEFs are release 1.3's byte for byte.

Commands
--------

On this machine, with ``build/`` linked to an empty folder under
``/var/cache``, the working tree at each commit named::

  make tile_views && make tile_views GRADE=1250     # 09:14 to 09:19, commit 72efcda's tile
  make signoff && make signoff GRADE=1250           # 09:26 to 10:10, side by side
  signoff run signoff/mlse_tile.toml --only timing --record        # 10:12, and the grade's
  make signoff TOP_SIGNOFF_ARGS="-j 6 --record"                    # 10:18, and the grade's
  make top_final && make top_final GRADE=1250                      # 11:32 to 11:41, commit 2d316a3
  make top_signoff TOP_SIGNOFF_ARGS="-j 7 --record"                # from 11:41, see below
  signoff run signoff/mlse_top.toml -j 7 --record                  # 12:01 to 13:39
  make top_signoff GRADE=1250 TOP_SIGNOFF_ARGS="-j 7 --record"     # 11:43 to 13:25
  make top_checks && make flat_timing                              # product, after the above
  make handoff && make handoff GRADE=1250

The first ``make signoff`` of both grades failed at the tiles' ``record``
alone (``exceptions`` 1 for 2, ``timed_endpoints`` 22,049 for 17,610), the
figures that the freed ``scan_en`` moves; they were renewed. The second
passed both tiles and was stopped during the tops' sign-off, once the
crossing and constrained failures above were seen, to change the shift
constraints; the tops' layouts were then rebuilt from their clock tree
stage. The product top's sign-off run of 11:41 was killed by the kernel for
memory (a CI run stood beside both sign-offs); its own checks and flat
timing ran after it on the same layout and passed. Its sign-off ran again
again from 12:01 and passed, and ``make top_checks`` and ``make
flat_timing`` ran again after it and passed.

Verdicts
--------

::

  SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_tile_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS mlse_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record

The tiles' runs compared ``record`` with the renewed rows. The tops' runs
had ``--record``, which wrote their 15 figures to ``runs/signoff.csv`` and
did not compare them; no later run of the tops compared them. None of the
four runs was in release mode. Each top passed ``levels`` on its own grade's
tile run and ``faults`` (the planted late SRAM read failed the bench), and
the bench's 16 items passed at both clocks, the two new runs included.
Mutants: 27 of 30 caught at the top (19 of 20 in control logic), survivors
2, 9 and 12 as before; 28 of 30 in the tile (20 of 20).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
     - same as
   * - ``mlse_tile``
     - ``210b3a3ba256282b...``
     - release 1.3 and 1.4
   * - ``mlse_top``
     - ``0aaf7e7476a3d460...``
     - new
   * - ``mlse_tile`` at 800 ps
     - ``c0e09c226024ae20...``
     - release 1.3 and 1.4
   * - ``mlse_top`` at 800 ps
     - ``1c42b82ee5b69dd8...``
     - new

Figures
-------

From ``python3 scripts/grade_figures.py`` on the four runs' reports::

  figure                               mlse_tile, 1.125 GHz product  mlse_top, 1.125 GHz product  mlse_tile, 1.25 GHz grade  mlse_top, 1.25 GHz grade
  -----------------------------------  ----------------------------  ---------------------------  -------------------------  ------------------------
  verdict                              PASS                          PASS                         PASS                       PASS
  core period (ps)                     889                           889                          800                        800
  setup slack, SS (ps)                 +36.7                         +13.0                        +33.1                      +15.3
  hold slack, FF (ps)                  +17.5                         +8.3                         +19.0                      +8.0
  workload power (mW)                  11.37                         117.92                       13.17                      133.20
  leakage power (uW)                   8.1                           787.1                        12.8                       788.9
  static IR drop (%)                   0.08                          0.73                         0.07                       0.94
  die area (um2)                       6181                          83345                        6181                       83345
  block leakage, top and 8 tiles (uW)                                852.0                                                   891.3

Against release 1.4 (``r28_release_1_4``), the top's setup slack at SS fell
from +28.7 to +13.0 ps in the product and from +27.0 to +15.3 ps in the
grade, and hold at FF moved from +7.2 to +8.3 and from +6.3 to +8.0 ps. The
post-route ECO of the product's top added 695 buffers against 99 (623 of
them by its design repair, ``make top_buffer_account``), and its recovery
left the flow's setup at +7.1 ps, under its margin of 20 ps; why the design
repair found more was not analysed. The block's power moved from 117.63 to
117.92 mW and from 133.29 to 133.20 mW; the top's static drop from 0.63% to
0.73% and from 0.67% to 0.94%, under 2.5%.

Own checks and flat timing
--------------------------

Every own check passed at both levels of both grades: SLVT share (tile 1.7%
and 3.6%, top 0% in both), outline and utilization, spare cells::

  spares: 208 spare cells in 16 groups, 1.01% of 20503 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.03% of 37722 placed cells (taps and fillers left out)
  spares: 390 spare cells in 30 groups, 1.02% of 38126 placed cells (taps and fillers left out)

clock skew and insertion delay, the tile's clock slew, scan shift through
every chain, the control outputs after reset, the top's channel, pin, tap
and layer checks, and flat timing (ps, flat across both levels / the top on
the tile's views)::

  product func slow  setup 7.1 / 7.1     hold 36.8 / 36.8
  product func fast  setup 263.2 / 268.0 hold 9.0 / 9.1
  product shift slow setup 37.8 / 37.8   hold 31.0 / 36.8   into tiles 1768.0 / 1862.3
  grade   func slow  setup 13.2          hold 32.0
  grade   func fast  setup 170.0         hold 9.5
  grade   shift slow setup 24.0 / 24.0   hold 32.0 / 32.0   into tiles 1778.9 / 1970.9
  flat: PASS, 0 failed (both grades)

DRC
---

Sign-off drew its default windows at each level, and every one passed::

  product top: PASS  drc  3 of 3 items passed | the deck ran on 175 of the die's 875 windows | 190378 markers lie in 16 rules that stock blocks break too, and are not judged
  grade top:   PASS  drc  3 of 3 items passed | the deck ran on 175 of the die's 875 windows | 186538 markers lie in 17 rules that stock blocks break too, and are not judged

Hand-off
--------

Both hand-off folders of each grade were written from the databases that
these runs signed off, with the working tree at commit ``681303c`` and the
README edited (so the manifests say ``-dirty``). From the hand-off logs::

  (product) [handoff] views: PASS: 304 clock arcs; largest fast to slow ratio 0.597 (clk, min_clock_tree_path cell_rise: 94.07 against 157.47), at most 0.9
  (product) [handoff] clock to dec_valid, rise and fall: fast 172.75 172.53 ps under slow 329.52 323.77 ps
  (product) [handoff] views: PASS: 532 clock arcs; largest fast to slow ratio 0.679 (reg_clk, max_clock_tree_path cell_rise: 65.87 against 96.99), at most 0.9
  (product) [handoff] clock to out_valid, rise and fall: fast 385.72 387.56 ps under slow 673.49 670.0 ps
  (grade) [handoff] views: PASS: 304 clock arcs; largest fast to slow ratio 0.585 (clk, max_clock_tree_path cell_rise: 160.7 against 274.61), at most 0.9
  (grade) [handoff] clock to dec_valid, rise and fall: fast 216.86 216.7 ps under slow 402.3 396.51 ps
  (grade) [handoff] views: PASS: 532 clock arcs; largest fast to slow ratio 0.680 (reg_clk, max_clock_tree_path cell_rise: 66.84 against 98.35), at most 0.9
  (grade) [handoff] clock to out_valid, rise and fall: fast 399.94 400.27 ps under slow 686.8 686.39 ps
  [handoff] mlse_top run: SIGNOFF PASS (both grades); every folder: 15 files

CI
--

``.ci/run`` passed from a fresh clone of commit ``2d316a3`` with the locked
files beside it, an empty build folder and an empty ``HOME`` (``ci: 3
passed, 0 failed``, 3,066 s beside both tops' sign-off runs). The later
commits change the record, the pictures and documents; ``make ci_model``
passed on them.

Figures read for the integration notes
--------------------------------------

The tops' clock skew and slew, the SRAM clock pins' slew and the worst
slacks at the ports were read from the timing tables of the two tops'
sign-off runs above (``build/signoff/mlse_top`` and ``mlse_top_1250``,
``timing/func`` at SS, TT and FF), after the runs, with the layouts still in
the build folder (final DEFs ``0aaf7e74...`` and ``1c42b82e...``)::

  python3 scripts/top_figures.py build/signoff/mlse_top
  top figures: build/signoff/mlse_top, func mode
  SS clk: 9840 registers, arrival mean 427.6, earliest 409.3, latest 451.2, skew 42.0 ps; worst clock pin slew 38.8 ps (g_lane[2].u_channel.word_data[75]$_DFF_P_/CLK)
  SS reg_clk: 74 registers, arrival mean 106.1, earliest 97.5, latest 112.7, skew 15.2 ps; worst clock pin slew 38.1 ps (u_bridge.reg_rdata[1]$_SDFF_PP0_/CLK)
  SS SRAM clock pins: 6, worst slew 53.4 ps (g_reorder_ram[1].u_bank.u_ram/clk)
  TT clk: 9840 registers, arrival mean 318.4, earliest 302.4, latest 333.0, skew 30.6 ps; worst clock pin slew 28.9 ps (g_lane[6].u_channel.word_data[163]$_DFF_P_/CLK)
  TT reg_clk: 74 registers, arrival mean 80.1, earliest 72.0, latest 86.3, skew 14.2 ps; worst clock pin slew 31.2 ps (u_bridge.reg_rdata[1]$_SDFF_PP0_/CLK)
  TT SRAM clock pins: 6, worst slew 35.9 ps (g_input_ram[1].u_bank.u_ram/clk)
  FF clk: 9840 registers, arrival mean 256.5, earliest 241.6, latest 268.3, skew 26.7 ps; worst clock pin slew 24.5 ps (g_lane[6].u_channel.word_data[163]$_DFF_P_/CLK)
  FF reg_clk: 74 registers, arrival mean 65.9, earliest 58.1, latest 71.8, skew 13.7 ps; worst clock pin slew 28.5 ps (u_bridge.reg_rdata[1]$_SDFF_PP0_/CLK)
  FF SRAM clock pins: 6, worst slew 26.8 ps (g_input_ram[1].u_bank.u_ram/clk)
  ports in_data: setup +169.9 ps (in_data[22], SS, 128 ends); hold +11.9 ps (in_data[62], FF, 128 ends)
  ports out_valid, out_data, out_window, out_word: setup +150.1 ps (out_data[38], SS, 77 ends); hold +78.2 ps (out_window[1], FF, 77 ends)
  ports reg_ack, reg_rdata: setup +1693.8 ps (reg_rdata[22], SS, 33 ends); hold +87.1 ps (reg_rdata[19], FF, 33 ends)
  ports scan_out: setup +144.3 ps (scan_out[14], SS, 21 ends); hold not timed

  python3 scripts/top_figures.py build/signoff/mlse_top_1250
  top figures: build/signoff/mlse_top_1250, func mode
  SS clk: 9840 registers, arrival mean 483.4, earliest 460.6, latest 500.9, skew 40.3 ps; worst clock pin slew 40.9 ps (u_output.tag_out[11]$_SDFF_PP0_/CLK)
  SS reg_clk: 74 registers, arrival mean 109.9, earliest 98.9, latest 113.3, skew 14.3 ps; worst clock pin slew 35.2 ps (u_bridge.held_wdata[23]$_DFFE_PP_/CLK)
  SS SRAM clock pins: 6, worst slew 53.2 ps (g_input_ram[3].u_bank.u_ram/clk)
  TT clk: 9840 registers, arrival mean 360.7, earliest 346.1, latest 374.9, skew 28.8 ps; worst clock pin slew 29.3 ps (u_output.tag_out[11]$_SDFF_PP0_/CLK)
  TT reg_clk: 74 registers, arrival mean 84.2, earliest 74.5, latest 87.0, skew 12.5 ps; worst clock pin slew 27.1 ps (u_bridge.held_wdata[23]$_DFFE_PP_/CLK)
  TT SRAM clock pins: 6, worst slew 35.9 ps (g_input_ram[3].u_bank.u_ram/clk)
  FF clk: 9840 registers, arrival mean 290.5, earliest 278.8, latest 302.9, skew 24.2 ps; worst clock pin slew 24.8 ps (u_bridge.held_rdata[19]$_DFFE_PP_/CLK)
  FF reg_clk: 74 registers, arrival mean 70.1, earliest 61.3, latest 72.5, skew 11.2 ps; worst clock pin slew 23.9 ps (u_bridge.reg_rdata[30]$_SDFF_PP0_/CLK)
  FF SRAM clock pins: 6, worst slew 26.8 ps (g_input_ram[3].u_bank.u_ram/clk)
  ports in_data: setup +95.2 ps (in_data[11], SS, 128 ends); hold +30.1 ps (in_data[114], FF, 128 ends)
  ports out_valid, out_data, out_window, out_word: setup +70.8 ps (out_data[29], SS, 77 ends); hold +82.8 ps (out_data[61], FF, 77 ends)
  ports reg_ack, reg_rdata: setup +1640.0 ps (reg_rdata[26], SS, 33 ends); hold +86.2 ps (reg_rdata[31], FF, 33 ends)
  ports scan_out: setup +15.3 ps (scan_out[5], SS, 21 ends); hold not timed

The mean arrivals equal the mean insertion delays that the integration
notes give from this run. The sample input is read over the ends whose worst path starts at
one of its bits. A path search from all of ``in_data`` on each top's
sign-off database, extraction and effective constraints, at SS and FF,
found 128 ends, ``u_writer.beat_data[i]`` for ``in_data[i]``, so that
reading covers every path from the port. The search was a session of the timer
outside the project's scripts. Only its count of ends and the names of its
worst ends were used; its slack values came out in hundreds of ns, not
sensible for these paths, and were not used.

The same reading of the tiles' sign-off tables gives release 1.3's tile
figures again: mean insertion delay 208.1, 149.7 and 117.0 ps, register
skew 22.1 ps at SS and the worst register clock pin slew 29.9 ps at TT.

From the flow's flat timing of each top (``build/mlse_top/flat`` and
``build/g1250/mlse_top/flat``, ``flat_func_fast_worst_hold_paths.txt``, the
10 worst hold ends of each clock): no sample input bit is among those of
``clk``, whose 10th is at +9.2 ps (product) and +10.7 ps (grade). The worst
setup paths were read from each top's sign-off ``setup.rpt`` at SS: product
+13.0 ps from ``u_reset.channel_rst_n[3]`` to the enable of
``g_lane[3].u_channel.g_word[3].u_gate.u_icg``; grade +15.3 ps from
``u_tile_2``'s scan output to ``scan_out[5]``, and +20.1 ps between
registers (``u_output.pending[0]`` to ``u_output.ram_wdata[101]``).

The M8 and M9 straps were read from the product's final DEF (first
``VDD`` and ``VSS`` straps at 7.08 and 2.08 um, 1.6 um wide, 10 um pitch on
each rail), and the bump pads from ``flow/mlse_top/bumps.tcl`` run again on
each top's grid database of this run into a scratch file: 59 ``VDD`` and
58 ``VSS`` pads, 376 and 344 feed points, the scratch file equal to the
committed ``flow/mlse_top/bumps.toml`` for both grades.

Not run
-------

No release-mode run and no fresh clone. No further DRC draw of the tops. No
run compared the tops' record after its renewal. The hand-off views' clock
arcs were not read for the integration notes beyond the hand-off logs above.
The grade top's ECO buffers were not counted by path. The
metal-only ECO rehearsals were not run on this commit's tops; the tiles are
release 1.3's, on which ``tile_wait_for_start`` was rehearsed
(``r23_eco_rehearsal``), and ``top_status_overflow`` builds only from
release 1.3's commit ``f5811e477dc9bc155b915077323a56462e5fd7a4``.
