Power breakdown of release 1.2
==============================

The breakdown comes from the signed-off runs of release 1.2
(``r19_release_1_2``), read by ``scripts/power_breakdown.py`` from each
level's sign-off folder of that clean rebuild::

    python3 scripts/power_breakdown.py --signoff SIGNOFF/mlse_tile
    python3 scripts/power_breakdown.py --signoff SIGNOFF/mlse_top \
        --tile-signoff SIGNOFF/mlse_tile --limits signoff/mlse_top.limits.toml

and the same for ``mlse_tile_1250`` and ``mlse_top_1250``. The activity is
that of the signed-off workload run (6,393.7 ns, the bench's sustained
workload at the full input rate), TT, glitches left out. At every level the
classes add up to sign-off's ``power_mw`` and leakage to within 0.0001%, and
the clock tree with the clock gates equals sign-off's ``clock_power_mw``.

The clock pin's share of a register is its master's TT Liberty energy at the
CLK pin times the pin's toggle rate. The script takes the least energy over
the input transitions up to the run's clock slew, so the share is a lower
bound, about 3% under the largest. The clock tree is every buffer that
drives a ``USE CLOCK`` net of the routed DEF.

By class, in mW
---------------

.. list-table::
   :header-rows: 1

   * - class
     - product tile
     - grade tile
     - product top
     - grade top
   * - registers, clock pin
     - 3.64
     - 4.02
     - 4.94
     - 5.49
   * - registers, data and output
     - 1.75
     - 1.92
     - 0.70
     - 0.81
   * - clock tree
     - 2.25
     - 2.89
     - 3.19
     - 3.52
   * - clock gates
     - 0.08
     - 0.10
     - 0.03
     - 0.04
   * - spare cells
     - 0.04
     - 0.05
     - 0.08
     - 0.09
   * - hold, repair and port buffers
     - 0.99
     - 1.24
     - 1.20
     - 1.51
   * - synthesis's buffers and inverters
     - 0.64
     - 0.68
     - 0.16
     - 0.22
   * - other logic
     - 2.00
     - 2.29
     - 0.53
     - 0.57
   * - SRAMs, from their Liberty
     -
     -
     - 19.06
     - 21.06
   * - SRAMs, stated power
     -
     -
     - 15.00
     - 15.00
   * - eight tiles at their own figure
     -
     -
     - 91.13
     - 105.59
   * - total, sign-off's figure
     - 11.39
     - 13.20
     - 136.03
     - 153.90
   * - leakage, uW (the top's with its tiles)
     - 9.17
     - 13.98
     - 859.4
     - 903.9

By unit
-------

In the tile, the registers of the branch metrics (1,463, 2.50 mW) and of the
survivor (1,216, 1.88 mW) take 77% of the register power; the table's 1,024
entries sit behind their clock gates and take 0.03 mW. Synthesis flattens
the logic, so its 2.64 mW carries no unit. Of the cells with the flow's
names, setup repair takes 0.82 mW and hold repair 0.17 mW.

The top's own logic draws 10.8 mW (product) with 9,845 registers, mostly at
their clock pins: the scheduler 1.61 mW (its 512-bit register of the SRAM
read words 0.78 mW), the lanes' prefetch buffers and feed registers 1.04 mW,
the output collector 1.01 mW, the field model 0.80 mW and the feed and table
registers beside the tiles 0.61 mW.

The six SRAMs take 19.06 mW from their Liberty, all of it at their clock
pins: each view charges 1.345 pJ on every clock edge, whatever the enable,
so each macro draws 3.03 mW at 1.125 GHz. On the workload the input banks
are enabled in 17.8% of the cycles and the reorder banks in 15.6%.

What the breakdown points at
----------------------------

* The SRAMs are clocked in every cycle and accessed in about one in six.
* The top's read word register, its write data registers and the feed and
  table registers beside the tiles load in every cycle, and their
  consumers read them only with a valid that is high one cycle in four or
  less.
* The tile's engine is busy in every cycle at the full input rate, so its
  registers carry work. Its gates on the longest paths are SLVT and LVT,
  which hold most of its leakage (3.9 uW of 9.2 in SLVT cells).
* The clock trees are 20% of the tile and 2% of the block, set by their
  leaf slew target against the registers' clock pin load.

The changes that followed and what each saved are in
``r22_power_recovery``.
