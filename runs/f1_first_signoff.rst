f1: first sign-off run on a routed, filled trial
=================================================

A trial of the whole chain (synthesis to the filled GDS, ``make final`` in
``build/full`` on the stage scripts of commit 91fd593 and the routing and
finishing scripts as they stood at 06:47, 6 min 15 s on 6 threads) was
judged by ``signoff run ... --only logic,timing,layout,decks,goals -j 8``
(38 min; the function group had passed before, see l1 and the bench).

.. code-block:: text

   PASS  size structure crossings placement equiv grid routing rtl lvs
         corners macros constrained clocks sdc
   FAIL  antenna      net9352 on Metal2 at u_core.u_lbuf.u_bank_9.u_macro/A_ADDR[8] (ratio 707.38, at most 200.00)
   FAIL  parasitics   19 of 36015 loaded nets have no or partial parasitics: _01038_, net12741, net14811, scan_out_core[0], ...
   FAIL  electrical   u_pad_test_mode/p2c slew 1.383 ns (at most 1.2); u_core.u_lbuf.u_bank_9.u_macro/A_DIN[30] 0.6103 ns (at most 0.5952);
                      u_pad_tdo/pad 1.017e+04 fF (at most 1e+04); ...wdata[27]$_DFFE_PN0P_/Q 318.8 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.029805 ns, u_core.u_smooth.step_count$_DFF_PN0_/Q to u_core.u_smooth.triple[38]$_DFFE_PN0P_/D
   FAIL  exceptions   1 of 24 exceptions match no path in any mode: set_max_delay at constraints/ports_pixel.sdc:37
   ERROR power, ir    the parasitics do not fit the layout (instance scan_out_gate\[2\]:B not found)
   ERROR drc          klayout exited with -9 ... Executing rule M1Fil.h (density deck; the main and back-end decks passed)
   figures: setup_slack_ns=-0.029805 hold_slack_ns=0.031007 wire_length_um=2.7397e+06 cell_area_um2=6.2416e+05

Diagnosis and fixes:

- The scan stitching named its new cells and nets with brackets
  (``scan_out_gate[2]``, ``scan_out_core[2]``), which the parasitics file
  and the layout spell differently. That left 19 nets without parasitics
  and stopped power and ir. They are now named with underscores
  (commit of "Scan stitching: plain names").
- The test_mode pad drove the eight scan_out gates across the die; a
  buffer at the pad now takes every load, so repair can size the rest.
- The bound from pixel-clock registers to ``scan_out`` matched no path once
  the gates hold ``scan_out`` low in the functional modes, and was removed.
- The density deck ran past its time-out on the filled die; the
  configuration's patience is raised from 3 to 10.
- The setup miss, the capacitance and slew misses at the line buffer and
  the antenna on one SRAM address net are for the ECO stage on the routed
  database (e1).
- ``u_pad_tdo/pad`` carries the 10 pF board load plus the tri-state pad's
  own pad-pin capacitance of 0.17 pF, beyond the 10 pF end of its delay
  tables. No tri-state pad of the kit has a wider table, so this stays a
  listed miss with its figure.

The run's hold slack after extraction was +0.031 ns against the 0.1 ns
margin that repair used, and LVS passed all 27 items on the filled GDS.
