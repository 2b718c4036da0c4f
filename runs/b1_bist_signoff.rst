b1: memory BIST from sign-off on release 1.0
============================================

Until this run the BIST supply figures were estimates from the router's
grid analysis. The variant ``-bist`` of ``signoff/felsite_chip.toml`` takes
sign-off's power workload from the gate-level run ``test=mbist`` in mode
``bist``, windowed on the march of its first run (``march_start_ns`` to
``march_end_ns``, which the bench prints). It was run on release 1.0's
build of f6 with ``--only power,ir``, and the own current-density check read
its currents:

.. code-block:: text

   PASS  power        4 of 4 items passed, 254 s
           note: activity is counted from 4355 to 106765 ns of the run's 1.37801e+06
   PASS  ir           2 of 2 items passed, 420 s
   figures: power_mw=132.39
   drop/VDD  0.69142 % (at most 1.6), 8.3 mV at clkbuf_3_0_0__00944_ (1154.95, 1757.26)
   drop/VSS  0.65275 % (at most 1.6), 7.83 mV at load_slew16636 (2846.36, 2040.9)

   bist: 120.0 mW without pads, sign-off's power_mw less pad_power_mw
     macro via    Via4        105.2%   150.3%  0.4556 mA in 30 cuts of 1.083 um2 at (2821.3, 2757.8) FAIL
   power density: FAIL, 1 items over their limits or unjudged

Every pin was annotated (100% of 130,481), and the power is 132.4 mW, 120.0
mW of it in the core and 103.8 mW in the SRAMs, against the estimate's
115.6 mW in the core. The drop is within its limit, 0.86% of VDD at 1.25
times the power. The current density is not: at 1.25 times the power, four
Via4 arrays on VDD carry more than 70% of the DC limit, all of them where a
Metal5 stripe crosses a ``VDD!`` stub of a north bank.

.. list-table:: Via4 arrays over the bar, VDD, at 1.25 times the BIST power
   :header-rows: 1

   * - Bank
     - Stub (x, um)
     - Stripe (y, um)
     - Current (mA)
     - Share of the bar
   * - u_bank_9
     - 2819.9
     - 2756.6
     - 0.456
     - 1.50
   * - u_bank_9
     - 2831.1
     - 2756.6
     - 0.375
     - 1.24
   * - u_bank_9
     - 2819.9
     - 2740.6
     - 0.330
     - 1.09
   * - u_bank_4
     - 426.9
     - 2756.6
     - 0.326
     - 1.08

The ``VDD!`` pins of a bank are stubs 38.8 um long on its pin edge, crossed
by two or three of the 2.4 um Metal5 stripes, so the periphery's current
enters each stub through two or three arrays of 30 cuts. Where a TopMetal1
strap runs right beside a stub (x 2822.2 to 2828.2 um at bank 9), the
current comes down its TopVia1 array and takes the nearest Via4 array. The
north banks (4, 5, 9 and 10) carried 0.6 to 1.5 times the bar on such
arrays, all other banks at most 0.6. The estimate had put the worst Via4
array of VDD at 0.53 of the bar.

The estimate's figure is withdrawn, and the grid is mended where the current
crowds by ECO 1 (:doc:`g1 <g1_grid_eco>`) rather than by any change of the
activity.
