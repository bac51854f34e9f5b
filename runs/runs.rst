Runs
====

One row for each run that reached a stage of the flow. Setup slack is at SS
in the functional mode, hold at FF; each figure comes from the run record
named in the last column. Figures of the top rest on the tile's abstract and
on the SRAMs' typical-only views, so they are estimates until flat timing
confirms them.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - mlse_tile
     - synthesis, depths 24 to 40
     - 7 (depth 40, estimate)
     - 
     - 
     - 
     - 
     - 2,805 cells
     - 17,451
     - r01_tile_depth
   * - mlse_top
     - synthesis
     - 4 (estimate)
     - 
     - 
     - 
     - 
     - 
     - 25,354
     - r02_top_synthesis
   * - mlse_tile
     - placement
     - 62.5
     - 0
     - 13.9
     - 
     - 
     - 3,246 cells, core 5,764
     - 18,543
     - r03_tile_signoff
   * - mlse_tile
     - GDS, full sign-off (PASS)
     - 28.6
     - 0
     - 18.4
     - 0
     - 0
     - 3,370 cells, die 6,107
     - 20,299 placed, 17,415 logic
     - r03_tile_signoff
   * - mlse_top
     - placement
     - 43.1
     - 0
     - -6.2 (before hold repair)
     - 
     - 
     - core 81,234
     - 31,931
     - r04_top_signoff
   * - mlse_top
     - GDS, first full sign-off (FAIL: structure, crossings, levels)
     - 30.2
     - 0
     - 15.4
     - 0
     - 0
     - 7,296 cells, die 82,490
     - 49,389 placed
     - r04_top_signoff
   * - mlse_top
     - GDS, second full sign-off (PASS)
     - 30.2
     - 0
     - 15.4
     - 0
     - 0
     - 7,296 cells, die 82,490
     - 49,389 placed
     - r04_top_signoff
   * - mlse_top
     - GDS after the chain-end fix, full sign-off (PASS)
     - 18.9
     - 0
     - 15.1
     - 0
     - 0
     - 7,372 cells, die 82,490
     - 49,999 placed
     - r07_top_resignoff
   * - mlse_tile
     - GDS through the post-route ECO (no change)
     - 21.9 (flow)
     - 0
     - 18.3 (flow)
     - 0
     - 0
     - die 6,107
     - 20,299 placed
     - r08_eco_stage
   * - mlse_top
     - GDS through the post-route ECO (114 buffers)
     - 31.9 (flow)
     - 0
     - 10.4 (flow)
     - 0
     - 0
     - die 82,490
     - 36,581 placed
     - r08_eco_stage
   * - mlse_tile
     - full sign-off with ``--record`` (PASS)
     - 28.6
     - 0
     - 18.4
     - 0
     - 0
     - 3,370 cells, die 6,107
     - 20,299 placed
     - r09_top_buffers
   * - mlse_top
     - GDS after the buffer fixes, full sign-off with ``--record`` (PASS)
     - 31.8
     - 0
     - 8.4
     - 0
     - 0
     - 6,431 cells, die 82,490
     - 36,581 placed
     - r09_top_buffers
   * - mlse_tile
     - DRC on six further draws, 64 of 64 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - r10_drc_windows
   * - mlse_tile
     - clean rebuild to GDS, release sign-off (PASS)
     - 28.6
     - 0
     - 18.4
     - 0
     - 0
     - 3,370 cells, die 6,107
     - 20,299 placed
     - r11_release_1_0
   * - mlse_top
     - clean rebuild to GDS, release sign-off (PASS), hand-off
     - 31.8
     - 0
     - 8.4
     - 0
     - 0
     - 6,431 cells, die 82,490
     - 36,567 placed
     - r11_release_1_0
   * - mlse_top
     - DRC on seeds 1 to 21, 645 of 840 windows
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - r10_drc_windows
   * - mlse_tile
     - clean rebuild of the views check's commit, release sign-off (PASS)
     - 28.6
     - 0
     - 18.4
     - 0
     - 0
     - 3,370 cells, die 6,107
     - 20,299 placed
     - r12_head_rebuild
   * - mlse_top
     - clean rebuild of the views check's commit, release sign-off (PASS), hand-off
     - 31.8
     - 0
     - 8.4
     - 0
     - 0
     - 6,431 cells, die 82,490
     - 36,567 placed
     - r12_head_rebuild
   * - mlse_tile_1250
     - placement at 800 ps, then routed with the grade's tree, outline and
       chain-end settings
     - 45.0 placed; 21.8 routed (flow extraction)
     - 0
     - 18.7 (flow extraction)
     - 0
     - 
     - die 6,107
     - 
     - r13_grade_paths
   * - mlse_top_1250
     - placement at 800 ps, then routed on the grade's tile views
     - 4.7 placed
     - 0
     - 
     - 
     - 
     - 
     - 
     - r13_grade_paths
   * - mlse_tile_1250
     - full sign-off (PASS)
     - 28.1
     - 0
     - 18.4
     - 0
     - 0 (default draw)
     - 3,455 cells, die 6,107
     - 20,637 placed
     - r14_grade_signoff
   * - mlse_top_1250
     - full sign-off (PASS), flat hold -2.1 ps; ECO input hold raised, flat
       hold +7.8 ps, sign-off without bench, coverage, mutants and drc
     - 21.7
     - 0
     - 6.2 (2.4 before the ECO change)
     - 4 (resolved by the router)
     - 0 (default draw, layout before the ECO change)
     - 6,236 cells, die 82,490
     - 35,800 placed
     - r14_grade_signoff
   * - mlse_tile, mlse_tile_1250
     - clean rebuild of release 1.1, release sign-off of both grades (PASS),
       hand-off
     - 28.6; 28.1
     - 0
     - 18.4; 18.4
     - 0
     - 0 (default draws)
     - 3,370 and 3,455 cells, die 6,107
     - 20,299 and 20,637 placed
     - r15_release_1_1
   * - mlse_top, mlse_top_1250
     - clean rebuild of release 1.1, release sign-off of both grades (PASS),
       flat timing, hand-off
     - 31.8; 21.7
     - 0
     - 8.4; 6.2
     - 0; 4 (resolved by the router)
     - 0 (default draws)
     - 6,431 and 6,236 cells, die 82,490
     - 36,567 and 35,800 placed
     - r15_release_1_1
   * - mlse_tile_1250, mlse_top_1250
     - DRC seeds on the released layouts: tile all 64 windows, top 502 of 840
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - r16_drc_release_1_1
   * - mlse_tile, mlse_tile_1250
     - spare cells in the base, one die for both grades, chains ending on the
       reset distribution; full sign-off with ``--record`` (PASS)
     - 39.5; 33.1
     - 0
     - 17.5; 19.0
     - 0; 1 (resolved by the router)
     - 0 (default draws)
     - 3,396 and 3,523 cells, die 6,181
     - 20,503 and 21,262 placed
     - r17_spare_base
   * - mlse_top, mlse_top_1250
     - the same; sign-off with ``--record`` of every group but ``drc`` and
       ``mutants``, flat timing, own checks
     - 41.9; 21.0
     - 0
     - 7.5; 7.1
     - 2; 6 (resolved by the router)
     - 
     - 6,287 and 6,463 cells, die 83,345
     - 36,232 and 36,406 placed
     - r17_spare_base
   * - mlse_tile, mlse_top
     - metal-only ECO rehearsals on the product's base, their proofs and
       sign-off without the bench groups
     - 32.4; 23.5 (flow's extraction)
     - 0
     - 17.4; 9.6
     - 
     - 0 (default draws)
     - 
     - 4 and 8 spares used
     - r18_eco_rehearsal
   * - all four
     - clean rebuild of release 1.2, release sign-off of both grades (PASS),
       flat timing, hand-off
     - 39.5; 41.9; 33.1; 21.0
     - 0
     - 17.5; 7.5; 19.0; 7.1
     - 0; 2; 1; 6 (resolved by the router)
     - 0 (default draws)
     - die 6,181 and 83,345
     - 200,256 and 206,502 placed in the block
     - r19_release_1_2
   * - all four
     - DRC seeds on the released layouts
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - r20_drc_release_1_2
   * - all four
     - power breakdown of release 1.2 from its signed-off runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r21_power_breakdown
   * - mlse_tile
     - route, trials: metrics registered as their sample; RVT clock tree
     - 23.0 and 15.3 (flow); 29.8 (flow)
     - 0
     - 18.7; 18.7
     - 0
     - 0 router violations
     - 3,448 and 3,599; 3,483
     - 328 fewer registers; 346 tree buffers
     - r22_power_recovery
   * - all four
     - SRAM clock gates, gated top registers, threshold recovery; sign-off
       with ``--record`` (PASS at every level)
     - 36.7; 28.1; 33.1; 3.3
     - 0
     - 17.5; 7.0; 19.0; 7.8
     - 0; 10; 1; 2 (resolved by the router)
     - 0 (default draws)
     - cells 3,396; 6,376; 3,523; 6,641
     - block 117.76 and 133.43 mW
     - r22_power_recovery
   * - all four
     - metal-only ECO rehearsals on both grades' bases
     - 28.1; -22.3; 21.5; 9.4 (flow's extraction)
     - 
     - 17.4; 9.8; 19.6; 9.4
     - 
     - 0 router violations
     - 
     - 4 and 9 spares used
     - r23_eco_rehearsal
   * - all four
     - clean rebuild of release 1.3, release sign-off of both grades (PASS),
       flat timing, hand-off, CI
     - 36.7; 28.1; 33.1; 3.3
     - 0
     - 17.5; 7.0; 19.0; 7.8
     - 0; 10; 1; 2 (resolved by the router)
     - 0 (default draws)
     - die 6,181 and 83,345
     - 200,220 and 207,770 placed in the block
     - r24_release_1_3
   * - all four
     - DRC seeds on the released layouts
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - r25_drc_release_1_3
   * - mlse_top, both grades
     - metal-only ECO rehearsal with a slack-driven merge; sign-off of the
       ECO'd layouts without the bench groups (24 passed each)
     - 17.2; 9.4 (flow's extraction); 28.1; 3.3 (sign-off)
     - 
     - 9.8; 9.4 (flow); 7.6; 7.8 (sign-off)
     - 
     - 0 router violations; 0 (default draws)
     - 
     - 11 spares used in each
     - r26_eco_merge
   * - mlse_top, both grades
     - metal-only ECO of the engine mask on the release 1.3 tops, six
       attempts, the first five proved equivalent; none met setup
     - -425.6 (product, best of five); -734.2 (grade, best of five)
     - 
     - 9.3 to 9.9
     - 
     - 9,020 router violations in attempt 6
     - 
     - 9 flops and 70 to 80 gates of spares
     - r27_engine_mask_metal_only
   * - mlse_tile, mlse_top, both grades
     - release 1.4: all-layer build from a fresh clone, full sign-off in
       release mode (PASS at all four levels), hand-off
     - tile +36.7, +33.1; top +28.7, +27.0; flat +20.2, +11.4
     - 0
     - tile +17.5, +19.0; top +7.2, +6.3
     - product 0; grade tile 1, grade top 8, resolved by the detailed router
     - 0 (default draws)
     - die 83,345 (top)
     - top 36,877 and 38,713 placed
     - r28_release_1_4
   * - mlse_tile, mlse_top, both grades
     - owed swap record, bridge read data and scan_en in shift: tile
       unchanged, tops rebuilt in every layer, full sign-off (PASS at all
       four levels, the tops' record written by their runs), hand-off
     - tile +36.7, +33.1; top +13.0, +15.3; flat +7.1, +13.2
     - 0
     - tile +17.5, +19.0; top +8.3, +8.0
     - product top 1, grade tile 1, grade top 2, resolved by the detailed
       router
     - 0 (default draws)
     - die 83,345 (top)
     - top 37,708 and 38,112 placed
     - r29_swap_record_bridge_scan_en
