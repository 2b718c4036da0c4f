f2: the first whole sign-off run
=================================

``make signoff`` (commit fa73f46, 8 threads) rebuilt the chip from
synthesis to the filled GDS in ``build/`` and ran every check of
``signoff run signoff/felsite_chip.toml`` in every mode at the slow,
typical and fast corners. The ECO stage did not exist yet.

.. code-block:: text

   PASS  lock design size structure equiv bench crossings antenna grid placement
         parasitics corners coverage power clocks constrained sdc exceptions macros
         gatesim ir routing rtl mutants lvs goals
   FAIL  electrical   16 of 28 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_lbuf.u_bank_9.u_macro/A_DIN[24] 0.6156 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_pad_tdo/pad 1.017e+04 fF (at most 1e+04),
             u_core.u_lbuf.g_column[0].g_channel[0].wdata[11]$_DFFE_PN0P_/Q 354.4 fF (at most 300)
   FAIL  slack        58 of 60 items passed
        fail hold/func/slow_1p08V_125C: -0.002993 ns (at least 0), pix_in_data[14] to u_core.u_rx.beat[14]$_DFF_PN0_/D
   FAIL  drc          3 of 9 items passed
        fail rule/TM2Fil.c: 32 markers (TopMetal2 filler space to TopMetal2 3.0 um)
        fail rule/metal1_filler_Offgrid ... topmetal2_filler_Offgrid: 8,592 to 2,103,056 markers each
   ERROR record       runs/signoff.csv has no row for felsite_chip
   figures: power_mw=53.571 setup_slack_ns=0.14413 hold_slack_ns=-0.002993 wire_length_um=2.7487e+06
            cell_area_um2=6.5783e+05 bench_latency_excess_clocks=47 bench_clocks_per_pixel=4
   SIGNOFF FAIL felsite_chip (not signed off): 26 passed; failed: drc, slack, electrical, record

LVS passed all 27 items on the filled, sealed GDS, the static drop was 0.16%
on VDD and VSS at the workload's 53.6 mW, and the main and back-end DRC
decks found nothing outside the fill. What followed:

- Slew, load and hold: the ECO stage (e1, e2) repairs the routed database
  with margins that allow for sign-off's 1.12 times capacitance at the slow
  corner and for its tighter hold at the sensor inputs.
- Fill off the drawing grid: the tiled fill aligns each free polygon's
  squares to the polygon, which can start a square between 5 nm grid
  points. Every square now shrinks inward to the grid.
- TM2Fil.c: the keep-out around TopMetal1 and TopMetal2 was exactly the
  3 um filler space, and the sizing cuts corners, so squares came too close
  at two corners; the top metals now keep 3.5 um.
- ``u_pad_tdo/pad`` carries the 10 pF board load plus the tri-state pad's
  own 0.17 pF; no tri-state pad of the kit has a delay table beyond 10 pF.
  This stays in ``signoff/pending``.
- ``record`` needs a committed ``runs/signoff.csv`` from a run with
  ``--record``, which the next whole run writes.
