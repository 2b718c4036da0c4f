e1: ECO on the routed trial
===========================

Sign-off's run on the routed trial of commit 91fd593 left four misses in the
core: one setup path, one register output over its load limit, one SRAM
data pin over its slew limit and one antenna at an SRAM address pin. Run e1
mends them in a new stage, ``5_3_eco`` (``flow/eco.tcl``, ``make eco``), on
the detail-routed database. The stage reads ``5_2_detail_route.odb`` with
the functional constraints and propagated clocks, extracts the routed wires
with the kit's rules (``IHP_rcx_patterns.rules``), repairs slew, load, setup
and hold at the slow and fast corners, legalizes only the new and resized
cells, reroutes the nets that changed and writes ``5_3_eco.odb`` and
``.def``. It fails if the router leaves any violation or antenna violation.

The misses before the ECO, as sign-off gave them:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.029805 ns (at least 0), u_core.u_smooth.step_count$_DFF_PN0_/Q
        to u_core.u_smooth.triple[38]$_DFFE_PN0P_/D; 1 of 11917 endpoints miss, by 0.02981 ns in all
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_pad_tdo/pad 1.017e+04 fF (at most 1e+04),
        u_core.u_lbuf.g_column[0].g_channel[0].wdata[27]$_DFFE_PN0P_/Q 318.8 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_pad_test_mode/p2c 1.383 ns (at most 1.2),
        u_core.u_lbuf.u_bank_9.u_macro/A_DIN[30] 0.6103 ns (at most 0.5952)
   fail nets: 1 nets break an antenna rule: net9352 on Metal2 at u_core.u_lbuf.u_bank_9.u_macro/A_ADDR[8]
        (ratio 707.38, at most 200.00)

Causes and repairs
------------------

Sign-off extracts with the same nominal rules and times the slow corner with
1.12 times the extracted capacitance (0.88 at the fast corner). The stage
keeps 15% of every slew and load limit in hand, so that a net repaired to
its margin reaches 0.85 x 1.12 = 0.95 of the limit at sign-off. On the
failing setup path the stage's nominal extraction read -0.06 ns where
sign-off read -0.030 ns, so a setup margin of 0.05 ns suffices there. Hold
is repaired to 0.03 ns because the fast corner's wires are 12% lighter at
sign-off.

The setup miss came from two slow edges behind the ``step_count``
register: a ``sg13g2_buf_1`` drove 126 fF (a 0.80 ns edge) into a
``sg13g2_nand3_1`` that drove 115 fF (1.59 ns). Setup repair made the
buffer a ``sg13g2_buf_2``, and the path now has 0.40 ns to spare at
sign-off.

The register ``wdata[27]`` drove an extracted load of 285 fF to four pins
(318.8 fF at sign-off) against the flop's limit of 300 fF. Two more line
buffer registers were also over at sign-off (``g_channel[0].wdata[7]``,
310.5 fF, and ``g_column[1].g_channel[2].wdata[21]``, 303.1 fF). Load
repair moved the far loads of each of the three nets behind a buffer.

The SRAM views set a default slew limit of 1 ns on every pin, but their
delay tables end at an input slew of 0.5952 ns at the slow corner and
0.38 ns at the fast one, and sign-off holds the SRAM pins to that range.
The stage reads run-time copies of the SRAM views (under
``5_3_eco_liberty``) with the default limit set to the tables' range. Slew
repair then put a ``sg13g2_buf_16`` in front of the two ``A_DIN[30]`` pins of
banks 8 and 9. Slew repair sizes each driver for its own load, so an SRAM
input whose edge is already slow at its driver's input can stay over the
margin. The stage puts a ``sg13g2_buf_4`` in front of each SRAM input that
is still over 85% of its limit at the slow corner. The trial had none.

The SRAM abstracts give each input's gate area on Metal3 alone
(``ANTENNAGATEAREA 0.20085 LAYER Metal3`` at ``A_ADDR[8]``). The router's
antenna check therefore counts no gate below Metal3 and passed the Metal2
wire at bank 9, which sign-off's check counts from Metal2. The stage gives
every such pin the same gate area without a layer, after which the
router's check also finds the net (ratio 759 on Metal2 against 200). Every
net that the check flags is rerouted with the changed nets. On the trial,
slew repair had already put a buffer on the address bit of banks 8 and 9,
and the new wire passes both checks.

ECO figures
-----------

.. list-table:: Changes of the stage on the trial
   :header-rows: 1

   * - figure
     - value
   * - buffers for slew and load
     - 139
   * - hold buffers
     - 42
   * - cells resized
     - 114
   * - cells moved by legalization
     - 0 (all other cells locked)
   * - nets rerouted
     - 306
   * - antenna bridges
     - 165 on 156 nets on the global routes, 6 in detailed routing
   * - router violations
     - 277 after the first pass, 0 at the end
   * - antenna violations
     - 0
   * - wire length
     - 2,739,728 um before, 2,743,532 um after
   * - vias
     - 249,325 before, 251,068 after
   * - design area
     - 3,810,091 um2 (53%)
   * - run time
     - 11.4 s wall time on 4 threads

Hold repair leaves the host bus alone (its cells and nets are set
dont_touch for the call), because the repair stage balanced those paths
between hold and setup. Left free, hold repair padded ``pix_out_data[1]``
and ``pix_out_data[5]`` and took 0.29 and 0.14 ns of their setup slack.

Results
-------

The final stage still reads ``5_2_detail_route.odb``, so it was run on a
copy of the ECO database under that name. Sign-off's slack, electrical,
antenna and parasitics checks were then run on its DEF, from a copy of the
configuration that names that DEF
(``--only slack,electrical,antenna,parasitics``, 1 min 39 s):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 30 s
   PASS  slack        60 of 60 items passed, 98 s
   figures: period_ns=10 setup_slack_ns=0.2809 hold_slack_ns=0.034114

.. list-table:: Sign-off before and after
   :header-rows: 1

   * - item
     - trial
     - after the ECO
   * - setup, func and bist, slow
     - -0.030 ns
     - +0.281 ns (``triple[38]`` +0.398 ns)
   * - hold, func and bist, slow / fast
     - +0.031 / +0.088 ns
     - +0.034 / +0.103 ns
   * - setup, shift, slow
     - +7.843 ns
     - +7.843 ns
   * - hold, shift, slow / fast
     - +0.117 / +0.059 ns
     - +0.122 / +0.060 ns
   * - ``wdata[27]/Q`` load
     - 318.8 fF (limit 300)
     - within the limit (100 fF from sign-off's slow SPEF)
   * - core pins over a load limit
     - 3
     - 0
   * - ``A_DIN[30]`` slew, bank 9
     - 0.610 ns (limit 0.5952)
     - within the limit (0.379 ns from sign-off's slow SPEF)
   * - ``u_pad_test_mode/p2c`` slew
     - 1.383 ns (limit 1.2)
     - within the limit
   * - antenna
     - net9352, ratio 707 (limit 200)
     - passed
   * - nets with partial parasitics
     - 19
     - 20

The electrical check still fails on the ``tdo`` pad's own load of
10.17 pF against 10 pF, which the ECO does not touch. The parasitics check
lists one more net than before: ``net16353``, the output of a new load
buffer on the ``test_mode`` net, which drives ``scan_out_gate[3]``. Like
the other nets into the scan output gates, it loses its parasitics for the
brackets in the gate's name.

The setup and hold of every mode at both corners with the placement's wire
estimates (``make eco-report``, ``flow/report_corner.tcl``) did not see the
setup miss before the ECO and stayed the same after it, except for the fast
hold, which fell from 0.10 to 0.06 ns at the ``A_REN`` pin of ``u_field``,
whose driver was sized up. With the extracted wires the same pin
holds 0.10 ns, and sign-off's fast hold rose.

.. list-table:: Worst slack with placement estimates (ns)
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - +0.31
     - +0.31
     - +0.19
     - +0.19
   * - func, fast
     - +3.40
     - +3.40
     - +0.10
     - +0.06
   * - shift, slow
     - +8.02
     - +8.02
     - +0.20
     - +0.20
   * - shift, fast
     - +15.82
     - +15.82
     - +0.10
     - +0.06
   * - bist, slow
     - +0.31
     - +0.31
     - +0.19
     - +0.19
   * - bist, fast
     - +3.40
     - +3.40
     - +0.10
     - +0.09

With the stage's own nominal extraction in the functional mode, setup at
the slow corner went from -0.06 to +0.21 ns and hold at the fast corner from
+0.05 to +0.09 ns.

With the detailed router stopped after its first pass, the stage left 54
router violations and 7 antenna violations on the trial and failed, as it
must.

Current flow
------------

The stage also ran on a database that the whole flow at commit b25532b
had routed, with a diode beside each of the 3,992 SRAM inputs. Setup met
there before the ECO, and the load of two line buffer registers
(``wdata[11]`` and ``wdata[25]``) was over its limit already at nominal
extraction. The stage added 180 buffers for slew and load, 118 hold
buffers and one buffer in front of ``A_WEN`` of bank 9, and rerouted 455
nets with no router or antenna violation left. Without that last buffer
sign-off found ``A_WEN`` at 0.608 ns against 0.5952 ns, because its
driver's own input edge was slow. Sign-off's figures on that database
after the ECO are given in the table below.

.. list-table:: Sign-off after the ECO, commit b25532b
   :header-rows: 1

   * - item
     - value
   * - setup, func and bist, slow
     - +0.142 ns
   * - hold, func and bist, slow / fast
     - +0.007 / +0.104 ns
   * - electrical
     - only the ``tdo`` pad's own load
   * - antenna
     - passed

The worst slow hold there is at the sensor inputs (``pix_in_data[14]``).
The stage read 0.05 ns there before the ECO and 0.04 ns after it, so sign-off
times that path 0.03 ns tighter than the stage's nominal extraction, and the
hold margin of 0.03 ns does not cover it.

Open points
-----------

The stage repairs with the functional constraints alone, so the shift and
bist modes were judged only by sign-off. The kit's DRC and LVS and
sign-off's routing check were not run on either ECO database. The margins
of the stage are set in ``flow/eco.tcl`` and belong with the other numbers
in ``flow/settings.tcl``. The hold at the sensor inputs on the current
flow passes sign-off by 7 ps only.

e2: the ECO stage in the current flow
-------------------------------------

With the ECO stage in the chain (commit 5bca349), a fresh build in
``build/eco`` (``make final``, 5 min on 6 threads; 720 nets rerouted, 0
router violations, 0 antennas) was judged by
``signoff run ... --only slack,electrical,antenna,parasitics,placement,grid``:

.. code-block:: text

   PASS  placement    3 of 3
   PASS  antenna      1 of 1
   PASS  grid         11 of 11
   PASS  parasitics   3 of 3
   FAIL  electrical   19 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.017e+04 fF (at most 1e+04)
   PASS  slack        60 of 60 items passed
   figures: setup_slack_ns=0.1459 hold_slack_ns=0.031672

Only the tdo pad's own load is left of the misses of run f2.
