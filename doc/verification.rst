Verification
============

The top-level testbench ``tests/tb/felsite_tb.sv`` (module ``felsite_tb``)
drives ``felsite_chip`` at its pins, as the instance ``dut``, and judges only
what the pins show. Streaming runs play the vectors that ``tests/gen_cases.py``
writes from the reference model and compare every host byte with them. The
TAP and memory BIST runs drive the JTAG port as a host would. ``scan_in`` is
held at 0 in every run, because the scan chains are checked separately, and
``test_mode`` is raised only in ``jtag``, to check the clocks of test mode.

A run prints ``BENCH PASS`` as its last line when every check passed, and
``BENCH FAIL`` with the first failure and the error count otherwise. Every
failure is also printed where it happens, with its cycle.

Building and running
--------------------

The bench is built once with Verilator from the RTL, the kit's IO models, the
models in ``tests/models`` and the bench, and each run is started from the
project root with its own plusargs:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -j 2 --top-module felsite_tb \
       rtl/*.sv $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
       tests/models/*.sv tests/tb/felsite_tb.sv -Mdir build/bench
   build/bench/Vfelsite_tb +test=workload +period_ns=10

The kit's IO models declare ``pad`` as inout, which Verilator refuses on the
input ports of ``felsite_chip`` unless ``-Wno-ASSIGNIN`` is given. The SRAM
models in ``tests/models`` take the place of the kit's, because the runs
``mbist_fault`` and ``bist_crossing`` need their stuck bit.

.. list-table:: Plusargs
   :header-rows: 1

   * - plusarg
     - default
     - meaning
   * - ``+test=NAME``
     - none
     - the run, see `Runs`_
   * - ``+case=NAME``
     - the run's name
     - case played; ``extremes`` for ``reset_tap``, ``tms_in_bist`` and
       ``mbist``, ``config`` for ``reset_both`` and ``reset_edges``,
       ``wide_row`` for ``jtag``. ``bist_in_frame`` plays its three cases
       unless one is named
   * - ``+cases=DIR``
     - ``tests/cases``
     - folder of the cases
   * - ``+seed=N``
     - 1
     - seed of the random start in ``reset_both``
   * - ``+sram_fault=PATH``
     - none
     - faulty macro of the SRAM model, which also gives the pass flag
       expected to be 0 (``u_bank_N`` is N, ``u_stats_1`` 11, ``u_stats_2``
       12, ``u_field`` 13)
   * - ``+fault_pass=N``
     - from the path
     - pass flag of the faulty macro
   * - ``+sweep_first=N``, ``+sweep_last=N``, ``+sweep_step=N``
     - -4, 12, 1
     - ``rst_n`` offsets of ``bist_crossing``, in pixel clocks after the edge
       at which done rises
   * - ``+rst_before_ns=B``, ``+rst_after_ns=A``
     - 0.4, 0.8
     - window of ``rst_n`` in `Releases close to an edge`_
   * - ``+trst_before_ns=B``, ``+trst_after_ns=A``
     - 0.0, 1.8
     - window of ``trst_n``
   * - ``+edge_step_ps=S``
     - 50
     - step of the offsets inside a window
   * - ``+period_ns=P``
     - 10
     - period of ``pix_in_clk``
   * - ``+tck_ns=T``
     - 40
     - period of ``tck``

Timing at the pins
------------------

``pix_in_clk`` rises at ``P / 2 + k P``. The sensor bus and ``rst_n`` change
at its falling edge. Stimulus cycle 0 is the first rising edge of
``pix_in_clk`` at which ``rst_n`` is high, and line ``k`` of
``stimulus.hex`` is sampled at cycle ``k``. The one exception is the last
case of ``reset_pixel``, which is started two cycles before its first beat,
at the first edge with ``rst_n`` high. A reset at cycle ``a`` of length
``L`` holds ``rst_n`` low at cycles ``a`` to ``a + L - 1``, so the first
frame start that the receiver must accept is one whose SAV begins at cycle
``a + L + 2``, as the reference model assumes.

The host bus is sampled a quarter period before each rising edge of
``pix_out_clk``. A byte is given the cycle of that edge, the one at which a
host takes it. Latency is therefore counted from the edge that samples a
pixel's last input beat to the edge at which a host takes its result's last
byte.

``tck`` rises 2 ns after ``pix_in_clk``, so that no two edges meet. ``tms``
and ``tdi`` change at the falling edge of ``tck`` and ``tdo`` is sampled a
quarter period before the rising edge, which suits a TDO launched at either
edge. ``trst_n`` is pulsed for two ``tck`` periods from a falling edge, then
``tms`` is held high for two rising edges and the first access is made at
the third. The sweep of `Releases close to an edge`_ is the one exception
to these phases: it releases the resets at chosen offsets from a rising
edge.

Vector files
------------

Each case is a folder ``tests/cases/NAME``. Lines starting with ``//`` are
comments. The bench reads the files with ``$readmemh`` and checks the counts
against ``info.hex``, so a missing, short or long file fails the run.

.. list-table::
   :header-rows: 1

   * - file
     - one line for
     - format
   * - ``stimulus.hex``
     - each pixel clock from cycle 0
     - 5 hex digits, the valid bit and the 16-bit beat
   * - ``expected.hex``
     - each host byte
     - 3 hex digits, kind and byte; kind 0 is a sync code or status byte, 1
       a result byte, 2 a result's last byte and 3 a byte of an unspecified
       result
   * - ``pixels.hex``
     - each kind 2 byte in order
     - 8 hex digits, the stimulus cycle of that pixel's last input beat
   * - ``info.hex``
     - each of 8 numbers, 11 in a BIST case
     - 8 hex digits: stimulus cycles, expected bytes, line period, results,
       CORDIC iterations, reset cycle, reset length (0 for no reset), lines
       of ``expected_before.hex``. A BIST case adds the cycles sampled at
       the edges ``U`` and ``V`` of the request's rise and fall, and 1 if
       the run completes before the fall, else 0
   * - ``expected_before.hex``
     - each byte that a reset-free run sends in the lines that start before
       the reset
     - as ``expected.hex``, reset and BIST cases only

Bytes of kind 3 are counted and parsed but not compared. In a reset case
``expected.hex`` holds the bytes after the reset, and the bytes sent before
it must match ``expected_before.hex`` from its start. The reset may cut the
last of those lines, so the bytes sent before it must reach at least the
start of that line and may stop anywhere inside it. In a BIST case the reset
is the datapath reset of the request, from the cycle after ``U + 3`` for
``V - U + 2`` clocks (see `Resets and crossings`_), and the model's memories
read as unwritten after it, because BIST overwrites every SRAM. The
generator refuses a case with a result that would read them.

Cases
-----

Every case starts with 16 idle clocks and ends with 17 blanking lines, so
that the last line of a case is replayed, and 256 idle clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - case
     - raster
     - contents
   * - ``workload``
     - 128 x 32, period 584
     - three frames with two blanking lines between them, random words with
       saturated samples, full-scale tiles and a tile of small samples
   * - ``config``
     - 64 x 24, period 344
     - two frames and, between them, one packet that writes every register,
       with a malformed pair, a wrong tag and an unknown address. The
       blanking lines before the first frame, between the frames and right
       after the last one have F = 1, which starts no frame
   * - ``edge_480``
     - 64 x 480, period 328
     - one frame of the greatest height at the least horizontal blanking
   * - ``edge_472``
     - 64 x 472 and 64 x 24, period 328
     - two frames with one blanking line between them
   * - ``errors``
     - 64 wide, period 352
     - a packet with a single trailing beat and a code with wrong protection
       bits before a normal frame, a frame of width 60 whose row 0 ends at
       the next SAV because its EAV has a wrong protection bit, a frame with
       a width mismatch in row 5, one with a gap in ``pix_in_valid`` in row
       17, and a code with halves that differ, a malformed pair to
       ``GAIN_1`` and a write of ``GAIN_2`` with bit 6 at 0 before a normal
       frame. ECO 3's bench adds, first after the reset, ``CONTROL`` = 3 and
       a rejected frame of one 48-pixel row, which must send no status
       packet, and ``CONTROL`` = 7 before the frames above. At the end it
       adds ``CONTROL`` = 3, a normal frame, ``CONTROL`` = 7 and, 20 lines
       after that frame's end, a rejected frame of one 48-pixel row. Of
       these two frames only the rejected one sends a packet (frame 8,
       ``C`` 6, ``T`` 0, illegal geometry, one write)
   * - ``reset_pixel``
     - 64 wide, period 328
     - ``rst_n`` for 3 clocks in row 10 of the second frame, then two more
       frames from the first cycle allowed
   * - ``extremes``
     - 64 x 16, period 328
     - every register at an extreme value, full-scale and saturated tiles
   * - ``wide_row``
     - 64 x 24, 656 x 16 and 64 x 16, period 2,696
     - a frame, one blanking line, a rejected frame of 656 pixels a row,
       one blanking line and a frame that is processed normally
   * - ``bist_row``
     - 64 x 16 and 64 x 24, period 328
     - frames of 16, 24, 24 and 24 rows. The request rises in the pixels of
       row 10 of the second frame, while the status of the first is still
       due, and falls 7,084 clocks later in the blanking of row 5 of the
       third, so that the SAV of row 6 starts at ``V + 8`` and is the first
       taken. The run is aborted
   * - ``bist_blanking``
     - 64 x 16 and 64 x 24, period 328
     - frames of 24, 16, 16 and 24 rows, and in the run a packet that would
       clear ``CONTROL``. The request rises after the EAV of row 20 of the
       first frame, once its output line has ended, and falls 12,800 clocks
       later after the EAV of the last row of the third, so that the
       blanking SAV after it starts at ``V + 7`` and is ignored. The run
       completes and its status is read before the fall
   * - ``bist_last_row``
     - 64 x 16 and 64 x 24, period 328
     - frames of 24, 16, 24 and 24 rows, and after the release a packet that
       writes ``GAIN_1`` and ``AMP_THRESHOLD``. The request rises in the
       pixels of the last row of the first frame and falls 10,052 clocks
       later in the pixels of row 10 of the third, which aborts the run in
       its last march element

In ``wide_row`` the rejected frame's row 0 comes six lines before the
smoother computes field row 2 of the first frame, in line 31 counted from
that frame's row 0. The row takes tile row index 3, so its columns 80 and 81
would fall at the entries ``(s mod 3) * 80 + c`` of tile row 1 if they were
taken in, and rows 16 to 23 of the first frame would change. The line period
is ``4 W + 72`` for the wide rows.

Each BIST case starts with a packet that sets every register away from its
reset value, and its sensor bus streams on through the request. The last
frame is the first to start after the release, so it must come out on the
reset values of the registers, apart from what a packet after the release
writes, with frame count 1 in its status.

Runs
----

The first six runs play their own case from the first release of ``rst_n``.
``+test=extremes`` plays that case in the same way, and the case is also
played in ``reset_tap`` and ``mbist``. ``jtag`` ends with the case
``wide_row``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it does and checks
   * - ``+test=workload``
     - every byte, ``clocks_per_pixel`` at most 4.0 and
       ``latency_excess_clocks`` at most 64. ECO 3's bench also prints the
       peak window of the power figures (``peak_start_ns``,
       ``peak_end_ns``), and fails if the case has none
   * - ``+test=config``, ``+test=edge_480``, ``+test=edge_472``,
       ``+test=errors``
     - every byte and ``latency_excess_clocks``
   * - ``+test=reset_pixel``
     - ``rst_n`` low for the case's 3 cycles in the middle of a frame, the
       bytes before the reset against ``expected_before.hex`` and every byte
       after it against ``expected.hex``, including the frame that starts at
       the first cycle allowed. Then ``extremes``, which writes every
       register, ``rst_n`` low for 3 cycles, and ``config`` with its first
       SAV at the first cycle allowed. Its first frame must come out as on
       the reset values of the registers
   * - ``+test=reset_tap``
     - ``trst_n`` for two periods in the middle of an IDCODE shift while the
       case streams, with every byte still compared. IDCODE is read at the
       first rising edge allowed and the status register is cleared. Then
       ``trst_n``
       3,000 clocks into a BIST run: status 0 right after and after the time
       the run would have ended. Then the ``trst_n`` sweep and the resets by
       ``tms`` of `Resets and crossings`_ (the latter also alone as
       ``+test=tms_in_bist``), and the case played again without ``rst_n``,
       which shows that the datapath was released
   * - ``+test=reset_both +seed=N``
     - 2,000 to 20,000 clocks of random beats, case fragments and random
       ``tms`` and ``tdi``, with a BIST request in half the seeds, then both
       resets at once at their minimum lengths. The case is compared after
       ``rst_n``, and IDCODE and a status of 0 are read from the first edge
       allowed after ``trst_n``. Then the sweep of `Releases close to an
       edge`_, which ``+test=reset_edges`` runs alone
   * - ``+test=jtag``
     - IDCODE after ``trst_n``, a 40-bit IDCODE shift that shows a 32-bit
       register, all thirteen bypass codes with a 17-bit pattern delayed by
       one bit, IDCODE after a reset by ``tms``, status 0 after ``trst_n``
       with a 15-bit register, a 1-bit ``MBIST_CTRL`` that captures the
       request. Then ``test_mode`` at 1 with ``rst_n`` and ``trst_n`` low,
       where ``pix_out_clk`` must follow ``tck`` at three points in each
       half period for eight periods, ``test_mode`` back to 0 with both
       resets still low, IDCODE at the first edge allowed after ``trst_n``,
       and the case played from the release of ``rst_n``
   * - ``+test=mbist``
     - a run with the case streaming on the ignored sensor bus: request
       captured, status 0 during the run, the load time of the status and all
       14 pass flags. Then ``rst_n`` with the request still high, which
       restarts the run, and the status of the completed run read right
       after the release and 1,000 clocks later. Then a new request,
       ``rst_n`` 5,000 clocks into the run, and a run that restarts from the
       release. Then a reset by ``tms``, which drops the request and keeps
       the status, and the case played and compared. Then the case again,
       with a request whose update falls while the host takes the results
       of row 8 (see `Resets and crossings`_), and the ``rst_n`` sweep of
       the request transfer. Then the cases of ``bist_in_frame``
   * - ``+test=bist_in_frame``
     - the BIST cases, each streamed while the host updates the request at
       the edges ``U`` and ``V`` that ``info.hex`` plans: the bytes taken up
       to ``U + 3`` against the reset-free run, cut anywhere, no byte from
       ``U + 4`` until the release and every byte after it against
       ``expected.hex``. The completed run must load all 14 pass flags in
       time and keep them after the fall, and the aborted ones leave the
       status at 0. The run is a part of ``mbist`` and is not listed on its
       own
   * - ``+test=mbist_fault +sram_fault=...``
     - one run with a stuck bit: the load time and exactly that macro's pass
       flag at 0, kept after the request falls. Then a second run with no
       reset between them, checked in the same way, and a third whose
       request falls at the ``tck`` edge that first samples done (see `BIST
       timing`_): the status must stay 0, because it loads only while the
       request is high
   * - ``+test=bist_crossing +sram_fault=...``
     - an uncut run checked as in ``mbist_fault``, then one run per offset
       with ``rst_n`` pulsed for 3 clocks at that offset from the edge at
       which done rises, the status read every 20 ``tck`` periods until 200
       clocks after the pulse. Every capture with done, and the last one,
       must show the status that `BIST timing`_ gives for the time of the
       pulse

The list for ``design.json`` is the following twelve entries, the most that
sign-off takes, so new checks are added to the run they belong to. The fault in
``mbist_fault`` is found only by the last read of March C-, so the run also
shows that the controller waits for the last compare.

.. code-block:: text

   +test=workload
   +test=config
   +test=edge_480
   +test=edge_472
   +test=errors
   +test=reset_pixel
   +test=reset_tap
   +test=reset_both +seed=1
   +test=jtag
   +test=mbist
   +test=mbist_fault +sram_fault=u_lbuf.u_bank_10.u_macro +sram_fault_addr=1023 +sram_fault_writes=5
   +test=bist_crossing +sram_fault=u_field.u_macro

Together they simulate about 1,650,000 pixel clocks, of which ``reset_tap``,
``jtag``, ``bist_crossing``, ``edge_472`` and ``edge_480`` take 1,070,000.

BIST timing
-----------

The request is taken at the rising edge of ``tck`` that leaves Update-DR,
and done rises at the 10,247th pixel clock edge after it (:doc:`test`). The
first ``tck`` edge after that samples done into the synchronizer, one pixel
clock later with the phases above, and the third loads the status register,
9 pixel clocks after done rises. The status is polled with one-bit scans
every 6 ``tck`` periods. A capture that shows done earlier than 4 clocks
before the load fails the run, and so does one that shows no done more than
12 clocks after it. After ``rst_n`` the same window is counted from 2 clocks
after the release.

In ``bist_crossing`` the bench takes these two ``tck`` edges from its own
clocks and compares them with the time at which ``rst_n`` falls, half a
pixel period after the edge at the offset. A reset before the sampling edge
clears done before the TAP sees it, so the status stays 0. A reset between
the sampling edge and the load lets the load happen with the pass flags
already at 0, so the status shows done with every pass flag 0. A later reset
leaves the full result. With the phases above, offsets of 0 and below hide
done, offsets 1 to 8 give done without a pass, and offsets of 9 and above
give the result of the run.

Resets and crossings
--------------------

Each reset is checked alone and with the other, at the minimum lengths of
:doc:`spec` (``rst_n`` 3 ``pix_clk`` periods, ``trst_n`` 2 ``tck`` periods),
with traffic on the port that it does not reset, and in each clock of the
transfers between the two clock domains. The first cycle with a defined
outcome after ``rst_n`` is ``a + L + 2`` (see `Timing at the pins`_), and
after ``trst_n`` the third rising edge of ``tck``. Accesses before these are
not made, because the specification leaves their outcome open.

A request is updated at the rising edge of ``tck`` 2 ns after pixel edge
``U``. The pixel domain samples it at edges ``U + 1`` and ``U + 2`` and the
run starts at ``U + 3``. Done rises at edge ``D`` and is sampled by ``tck``
one pixel clock later, then again 4 clocks later, and the status is loaded 9
clocks after ``D``. An offset ``n`` below means a reset that falls at the
falling edge of ``pix_in_clk`` after edge ``U + n`` or ``D + n``.

The datapath is held in reset from just after edge ``U + 3``, so the beat
sampled there is the last one taken. When the request falls at the ``tck``
edge after pixel edge ``V``, done and pass fall at ``V + 3`` and
bist_active at ``V + 5``, and the datapath leaves reset after ``V + 7``.
The first beat taken is sampled at ``V + 8``, and a line is taken only if
its SAV starts there or later. To the model this is a reset at the cycle
sampled at ``U + 4`` that lasts ``V - U + 2`` clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - requirement
     - run
     - what the run checks
   * - ``rst_n`` alone in traffic
     - ``reset_pixel``, ``mbist``
     - ``rst_n`` in row 10 of a frame while results stream, every byte before
       and after it. In ``mbist``, ``rst_n`` in a BIST run and after it with
       the sensor bus busy, with the run restarted and the status kept
   * - ``trst_n`` alone in traffic
     - ``reset_tap``
     - ``trst_n`` in an IDCODE shift while the case streams, with every byte
       compared, and ``trst_n`` 3,000 clocks into a BIST run
   * - first access after ``rst_n``
     - ``reset_pixel``
     - a frame and, after a second reset, the first line of ``config``, each
       with its SAV at ``a + L + 2``, which must get its output SAV and its
       results
   * - first access after ``trst_n``
     - ``reset_tap``, ``reset_both``, ``jtag``, ``mbist``
     - IDCODE read from the first edge allowed after every ``trst_n``
   * - ``rst_n`` at its minimum alone
     - ``reset_pixel``, ``mbist``, ``bist_crossing``
     - every ``rst_n`` after power-on is exactly 3 clocks long, but the one
       that spans test mode in ``jtag``. After ``extremes`` has written every
       register, the first frame of ``config`` must match the
       model on the reset values
   * - ``trst_n`` at its minimum alone
     - ``reset_tap``
     - every ``trst_n`` after power-on is 2 periods long, but the one that
       spans test mode in ``jtag``. After a loaded
       status (offset 9 of the status sweep) the status reads 0 and
       ``MBIST_CTRL`` captures 0
   * - both at their minimum
     - ``reset_both +seed=1``
     - both resets from one falling edge, the case compared after ``rst_n``,
       IDCODE and a status of 0 after ``trst_n``
   * - random start state
     - ``reset_both +seed=1``
     - 7,305 clocks of random beats, case fragments and random ``tms`` and
       ``tdi`` before the resets. On both netlists sign-off also starts
       every run from three random states and from all ones
   * - release close to a clock edge
     - ``reset_both +seed=1`` (``reset_edges`` alone), own check ``reset-edges``
     - ``rst_n``, ``trst_n`` and both released across and around the window of
       `Releases close to an edge`_, each followed by the first access, on the
       RTL, both netlists and the final netlist with its delays at both corners
   * - ``rst_n`` in the request transfer
     - ``mbist``
     - offsets -3 to 3, so that the pulse covers and releases in each clock
       from the update to the start of the run. Each run must load all 14
       pass flags in the window of `BIST timing`_, counted from the later of
       ``U`` and 2 clocks after the release
   * - ``trst_n`` in the request transfer
     - ``reset_tap``
     - offsets -1 (before the update) to 5. IDCODE at the first edge
       allowed, ``MBIST_CTRL`` captures 0 and the status is 0. The next run,
       which stands in the status sweep below, must show no done 300 clocks
       before its own ``D``, which fails a run that the cut left going
   * - ``rst_n`` in the status transfer
     - ``bist_crossing``
     - offsets -4 to 12, see `BIST timing`_
   * - ``trst_n`` in the status transfer
     - ``reset_tap``
     - offsets -1, 0, 1, 4, 5, 8 and 9: before done, before each of the
       three ``tck`` edges that sample done and load the status, and after
       the load. Status 0 and ``MBIST_CTRL`` 0 after the reset, then a full
       run that must load all 14 pass flags in time
   * - BIST request while a frame streams in
     - ``mbist`` (``bist_in_frame``)
     - a rise in the pixels of a row, in horizontal blanking and in the last
       row of a frame, and a fall in each of these, one with the SAV after
       it at ``V + 8`` and one at ``V + 7``. The bytes before ``U + 4``,
       none until the release, every byte after it, and the status of one
       completed and two aborted runs
   * - reset by ``tms`` in a BIST run
     - ``reset_tap``
     - the ``tck`` edge that clears the request 20, 5,000 (from a status
       shift) and 9,844 clocks after ``U``, and 3 clocks before ``D`` and 1,
       5, 9 and 13 after it, which is before, at and after each of the three
       ``tck`` edges that sample done and load the status. Then, after a
       load, 7 bits (request high) and 14 bits into a status shift. After
       each reset IDCODE is read and ``MBIST_CTRL`` must capture 0. The status
       must be 0 in the march, the full result where the load edge comes no
       later than the clear and 0 otherwise, and the loaded result after a
       shift, also when read again after the cut run would have loaded it.
       Each group ends with the case and a full run that must load all 14
       pass flags in time
   * - ``pix_out_clk``
     - every run
     - not a crossing: ``pix_out_clk`` is ``pix_clk`` forwarded in function
       mode. The ``pix_out_clk`` and ``no_output_in_reset`` checks hold in
       every run, and ``jtag`` checks it against ``tck`` in test mode

The request sweep of ``mbist`` and the ``trst_n`` sweeps of ``reset_tap``
take 75,000 and 150,000 pixel clocks, because each cut is followed by a BIST
run of 10,247 clocks. The BIST cases add 111,000 pixel clocks to ``mbist``.
On the final netlist of release 1.0, with zero delay, ``bist_in_frame``
passed from three random starts and from all ones in 58 to 61 s each, and
``mbist`` from one random start and from all ones in 128 and 122 s.

``bist_in_frame`` fails on copies of the RTL whose BIST controller drops
bist_active one clock early (``bist_blanking`` takes the SAV at ``V + 7``,
which gives an output line without an input line and 8 bytes too many),
whose configuration registers are reset by ``rst_n`` alone (the last frame
of ``bist_row`` differs from byte 292 on), or whose formatter is reset by
``rst_n`` alone (three bytes at ``U + 4`` to ``U + 6`` in ``bist_row``). It
also fails on a ``bist_blanking`` whose expected bytes assume the release
two clocks earlier, and on one wrong byte in ``expected.hex`` or in
``expected_before.hex``. The generator refuses a case when the model keeps
the lines from before the cut, whose replays then read the unwritten
memories.

The resets by ``tms`` add 145,000 pixel clocks to ``reset_tap`` in eleven BIST
runs and three plays of the case.

On a copy of the RTL whose TAP keeps the status register through ``trst_n``,
``reset_tap`` fails at offset 9 of the status sweep, while ``jtag`` and
``reset_both`` still pass. No earlier run read the status after a
``trst_n`` that followed a load. ``tms_in_bist`` fails on a TAP whose
Test-Logic-Reset leaves the request (``MBIST_CTRL`` captures 1 after every
reset, and the status loads at ``D - 3``, ``D + 1`` and ``D + 5``), on one
that loads the status without the request (done without pass flags at
``D + 1`` and ``D + 5``) and on one that clears the request one edge early
(status 0 at ``D + 9``).

With these runs in place, all twelve pass in sign-off's bench check on the
RTL, and all 96 runs of its gatesim check (each run from three random
starts and from all ones) pass on the synthesized and the final netlist of
both layouts, in the whole run f8 (``bench`` 16 of 16 items, ``gatesim``
24 of 24 for release 1.0's layout and for ECO 1), with coverage and mutants
over the same runs. ``make bench`` in the project's own simulator was not
run again.

Releases close to an edge
-------------------------

Each reset synchronizer (``u_core.u_dft.u_pix_reset`` and
``u_core.u_datapath_reset`` on ``pix_clk``, ``u_core.u_dft.u_tck_reset`` on
``tck``) releases two rising edges after the edge E that takes the release.
A release more than ``B`` ahead of a rising edge at the pins is taken at
that edge, one more than ``A`` behind it is taken at the next edge, and one
in between may be taken at either. The first access that must be accepted
is then at E + 2 for the later of the two edges: an SAV whose first beat is
at cycle E + 2, or ``tms`` low at ``tck`` edge E + 2, which leaves
Test-Logic-Reset, followed by an IDCODE read.

``B`` and ``A`` come from static timing of the final layout with the corner's
Liberty and the sign-off parasitics (``scripts/reset_timing.tcl``), each reset
launched at its clock's edge at the pin with its exceptions taken off. The
constraints' on-chip variation and input drivers are kept and the clock
uncertainty is left out. At the RESET_B and CLK pins of each synchronizer
flop,

.. code-block:: text

   B = latest reset arrival + recovery time - earliest clock arrival
   A = latest clock arrival - earliest reset arrival + removal time

.. list-table:: Windows of the final layout (the worse of the two flops)
   :header-rows: 1

   * - corner
     - synchronizer
     - clock arrival (ps)
     - reset arrival (ps)
     - recovery, removal (ps)
     - B (ns)
     - A (ns)
   * - slow
     - ``u_pix_reset``
     - 2,319 to 2,682
     - 1,769 to 2,030
     - 203, -168
     - -0.086
     - 0.746
   * - slow
     - ``u_datapath_reset``
     - 2,341 to 2,719
     - 2,051 to 2,348
     - 294, -254
     - 0.301
     - 0.414
   * - slow
     - ``u_tck_reset``
     - 2,476 to 2,833
     - 909 to 1,079
     - 253, -210
     - -1.144
     - 1.714
   * - fast
     - ``u_pix_reset``
     - 931 to 1,088
     - 705 to 812
     - 78, -65
     - -0.042
     - 0.317
   * - fast
     - ``u_datapath_reset``
     - 952 to 1,120
     - 817 to 938
     - 102, -85
     - 0.089
     - 0.217
   * - fast
     - ``u_tck_reset``
     - 1,004 to 1,152
     - 363 to 434
     - 92, -75
     - -0.477
     - 0.714

Rounded outward to 0.1 ns, the window of ``rst_n`` is 0.4 ns before to
0.8 ns after the edge at the slow corner and 0.1 to 0.4 ns at the fast one.
The window of ``trst_n`` lies wholly after the edge, because the clock
reaches the TAP synchronizer later than the reset (by about 1.5 ns at the
slow corner and 0.6 ns at the fast one): it starts
1.1 ns after the edge and ends 1.8 ns after it at the slow corner, and 0.4
and 0.8 ns at the fast one. The bench's defaults are the slow corner's,
except that ``B`` of ``trst_n`` is 0.0 instead of -0.4. A simulation without
delays decides a release at the edge itself by the order of events, so the
edge must lie in every window that such a simulation plays.

The sweep plays ``rst_n`` alone, ``trst_n`` alone, and both together at one
instant and with ``trst_n`` 2 ns after ``rst_n``, which puts each at the
same offset from its own edge because ``tck`` rises 2 ns after
``pix_in_clk``. The offsets go from 0.1 ns before the window to 0.1 ns after
it in steps of 50 ps (100 ps for both together), and to 0, 0.15, 0.3 and
0.45 periods on either side outside it. Each release follows 16 to 96
clocks of random beats, case fragments and ``tck`` traffic. Before
``rst_n`` a reset by ``tms`` drops any request that the traffic made, and
the sensor bus idles for 32 clocks so that no host byte is under way. Each
reset is held at least its minimum length.

Every offset is played twice, with the first access at the first edge that
must take it and one edge earlier. The first must succeed. Outside the
window the early one must fail, and inside it the early one shows which
edge took the release, which the run notes for every offset. A pixel access
is a blanking line, and it succeeds when its output line (SAV and EAV) comes
at the usual delay, 44 clocks, with no other host byte after the reset. A
TAP access succeeds when it reads IDCODE. It fails when ``tdo`` floats
through all 32 bits, and anything else fails the run. Throughout the sweep
``pix_out_valid`` and ``pix_out_clk`` must never be unknown, ``tdo`` must be
0, 1 or floating, and ``pix_out_data`` known whenever ``pix_out_valid`` is
1. The counts are printed in the form that ``scripts/reset_xcheck.py``
reads. With the defaults the sweep makes 124 releases in about 65,000
pixel clocks.

.. list-table:: Edge that took a release inside the window
   :header-rows: 1

   * - simulation
     - ``rst_n``: the next edge from
     - ``trst_n``: the next edge from
   * - RTL, final netlist without delays (random and all-ones starts)
     - 0.05 ns
     - 0.05 ns
   * - final netlist, slow corner delays
     - 0.40 ns
     - 1.70 ns
   * - final netlist, fast corner delays
     - 0.15 ns
     - 0.70 ns

Every release before these offsets was taken at the edge itself, in every
run of the sweep. The receiver leaves reset with ``u_datapath_reset``, whose
reset passes the gate with ``bist_active``, and the window of
``u_pix_reset`` lies about 0.3 ns later. A release between the two can
therefore let the line buffer, the SRAM wrappers and the BIST controller
leave reset one clock before the datapath. The first access then still
succeeds at E + 2.

On the RTL ``reset_both +seed=1`` took 2.7 s and ``reset_edges`` 1.7 s. On
the final netlist without delays they took 54 s and 36 s.

Checks
------

These checks are made in every run whenever they apply.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - rule
     - finding
   * - output byte (``r3_data_byte``)
     - every result byte and status bytes 1 to 6 differ from 0x00 and 0xFF
       and have the form ``{~q[6], q[6:0]}``
     - R3
   * - output line
     - FF 00 00 XY codes with correct protection bits, SAV before EAV with
       the same F and V, an active line of whole results on consecutive
       clocks from the SAV to the EAV, a blanking line with nothing or a
       status packet of 7 bytes starting with 0xA5
     -
   * - line delay
     - every input SAV (decoded by the bench from the stimulus) gets exactly
       one output SAV, at the same delay in every line and after every reset
     -
   * - stream
     - every byte as the model gives it, in number and value
     - R1, R2, R5, R8
   * - ``no_output_in_reset``
     - ``pix_out_valid`` is low at every rising edge of ``pix_in_clk`` with
       ``rst_n`` low
     -
   * - quiet bus
     - no host byte during a BIST run or between streams
     -
   * - ``pix_out_clk``
     - high a quarter period after ``pix_in_clk`` rises, low a quarter period
       after it falls, while ``rst_n`` is high
     -
   * - ``tdo_released``
     - ``tdo`` is high impedance outside Shift-IR and Shift-DR of a TAP model
       in the bench, and 0 or 1 in them
     -
   * - instruction capture
     - every IR scan shifts out 0001
     -
   * - ``status_never_false_pass``
     - no captured status shows done with a pass flag that the run did not
       give, and a status without done is all zeros
     - R6, S1
   * - watchdog
     - a run that outlives its budget of simulated time fails
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - runs
     - definition
   * - ``latency_excess_clocks``
     - every run that streams a case
     - the worst over all compared results of the cycle of the result's last
       byte, less the cycle of the pixel's last input beat, less 16 line
       periods
   * - ``clocks_per_pixel``
     - ``workload``
     - clocks from the last SAV byte to the first EAV byte of every active
       output line, less one each, over the results in them
   * - ``cycles``
     - every run
     - rising edges of ``pix_in_clk`` simulated

A run without a compared result, or ``workload`` without an active output
line, fails, because its figure would have no value.

Not checked
-----------

- The order of smoother writes and pass-two reads in the field RAM is not
  seen directly at the pins. The model keeps the field memory slot by slot,
  so a read after the overwrite would change rows ``8 t - 1``, which every
  streaming run compares; the unit benches of the smoother and of pass-two
  timing check the write and fetch times themselves.
- The values of unspecified results (kind 3) are not compared.
- The delay from an input SAV to its output SAV is checked to be constant,
  not against a number.
- ``tck`` keeps one phase against ``pix_in_clk``. Crossings are varied only
  by the ``rst_n`` sweep of ``bist_crossing`` and the random lengths of
  ``reset_both``.
- After a cut status transfer, ``bist_crossing`` does not wait for the run
  that restarts to load the status again. ``mbist`` checks that restart
  once, from the middle of a run.
- The CORDIC iteration count in ``info.hex`` is printed but not compared
  with the design's parameter.
- Scan shift and capture, test mode apart from its clocks, and the current
  drawn by BIST (R7) are not part of this bench.
- No case has two frames that end within 16 lines of each other, so a
  status packet still waiting to be sent when the next frame ends is not
  checked.
- On the RTL every run starts from the simulator's zeros, since the bench
  cannot reach inside ``dut``. A random start is made only by the traffic
  of ``reset_both`` and, on the netlists, by sign-off's starts.
- After a reset by ``tms`` in a BIST run the case played is ``extremes``,
  which writes every register before its frame and sends no status packet,
  so the reset of the registers and of the frame count by that run is not
  seen at the pins. ``bist_in_frame`` shows both after runs ended by an
  update of the request.
- In the ``trst_n`` sweeps of ``reset_tap`` the run that follows a cut of
  the request transfer is itself cut in its status transfer, so it shows
  only that no done comes early. The full run after it shows that the
  controller came back from both cuts.

Checks on the netlist and layout
--------------------------------

Four scripts check what sign-off does not measure. They run on the latest
netlist and layout (``build/pnr/6_final.v`` and ``6_final.def`` once they
exist, else ``3_3_detail_place.v`` and ``.odb``; ``make signoff`` gives them
ECO 2's, ``build/eco2/pnr``) and exit with 1 on any
failure or when a step cannot run. Every simulation is four-state, starts
from X and uses the kit's cell models, without timing but in
``reset-edges``, which needs the routed database, ``6_final.v`` and
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - make target
     - files
     - passes when
   * - ``scan-shift``
     - ``scripts/scan_shift.py``, ``tests/tb/scan_shift_tb.sv``
     - with test_mode and tms at 1, the bits at each ``scan_out[i]`` equal
       those at ``scan_in[i]`` exactly the chain's length in
       ``scan_chains.txt`` earlier, and no other delay fits
   * - ``reset-xcheck``
     - ``scripts/reset_xcheck.py``, ``tests/tb/reset_xcheck_tb.sv``
     - after rst_n (3 pixel clocks) and trst_n (2 tck periods) from time 0,
       pix_out_valid and pix_out_clk are never unknown, tdo is 0, 1 or
       floating, and pix_out_data is known whenever pix_out_valid is 1, over
       8000 cycles of the config stimulus with IDCODE read throughout
   * - ``reset-edges``
     - ``scripts/reset_edges.py``, ``scripts/reset_timing.tcl``,
       ``tests/tb/felsite_tb.sv``
     - at the slow and the fast corner, the window of `Releases close to an
       edge`_ measured on the layout lies inside the bench's defaults, and
       ``+test=reset_edges`` with that corner's window passes on
       ``6_final.v`` with the corner's SDF (late delays at the slow corner,
       early ones at the fast), with no timing-check violation and no
       control output unknown
   * - ``power-density``
     - ``scripts/power_density.py``, ``scripts/power_grid.tcl``
     - at 1.25 times the power, every strap, via and pad connection stays
       under 70% of the technology LEF's DC limit (per um of width, per um2
       of cut), and the static drop stays under 1.6% at the workload's power
       and 2% at 1.25 times it, for the workload and for BIST

In ``reset-edges`` the SDF is written with the database, Liberty and
parasitics of one corner in one session. The recovery and removal checks of
the six synchronizer flops (``stage_0`` and ``stage_1`` of each
synchronizer) are taken out of a copy of it, because a release close to an
edge breaks them by design and the synchronizer then takes the release one
edge later. Every other check is kept, and a violation makes its flop
unknown. Static timing leaves out the reset arcs, and the kit's models check
a flop's data inputs even while its reset holds it, so a violation of a flop
whose domain is held in reset at that time (``rst_n`` for the pixel domain,
``trst_n`` for ``u_tap`` and ``u_tck_reset``) is listed but not judged. In
the release-1.0 layout the slow corner showed 157 such rows, from the start
of the simulation and from the spread of each asserted ``rst_n``, and the
fast corner none. Both corners passed, with 103 and 69 releases, in less
than a minute each.

The workload's power is taken over the peak window of ``test=workload``,
from ``peak_start_ns`` to ``peak_end_ns``, which ECO 3's bench prints: the
longest stretch of input lines, the last of equal ones, in which a line and
the line 16 before it are both rows of accepted frames, so that pass one
and pass two both work at the full rate of their lines. In the workload
case that is rows 16 to 31 of the third frame (input lines 85 to 100,
496,735 to 590,175 ns). The BIST power is taken over the march of the first
run of ``test=mbist``, from ``march_start_ns`` to ``march_end_ns``, which
the bench prints too. Once ``6_final.def`` exists, both cases read
sign-off's ``ir/VDD.current.csv``, ``VSS.current.csv`` and ``power_mw``:
the workload's from the whole run and BIST's from the run of the variant
``-bist``. Before that, currents come
from the router's grid analysis of the placed database, with typical
Liberty power from gate-level activity and sources on the supply pads'
core-side TopMetal1 rails; without a clock tree, the switching power of
every net with more than 1000 sinks is spread over its sinks. The pads' own
power is left out in both cases. Every segment is placed on a shape of the
grid read from the judged database (rails, cell pins, via stacks, straps,
ring and pad connections), and a segment on no shape fails the check.

In the whole run f8 all four passed on ECO 1's final netlist and layout:
the scan shift through all eight chains (653, 652, 653, 652, 693, 692, 692
and 692 flops), the four-state reset check with no control output unknown,
the release edges at both corners, and the current density with every
segment judged (worst 53.0% of the 70% bar at the workload and 91.9% in
BIST, a Via4 array on a ``VDD!`` stub of ``u_bank_9``).

Each script was seen to fail on a bad input: ``scan-shift`` on a chain list
with one flop removed and on a netlist with one scan enable tied to 0;
``reset-xcheck`` on a netlist with the reset of the formatter's mode
register tied off (pix_out_valid unknown in 65 of 9026 samples);
``reset-edges`` on an SDF that keeps the synchronizers' recovery and
removal checks (eight violations on their flops, pix_out_valid unknown in
6,621 of 54,152 samples and ``tdo`` in 61, IDCODE read as unknown), on a
missing SPEF and on a simulation cut by its time-out. On the slow corner's
SDF the bench failed with a window of zero (releases 0.05 and 0.1 ns after
the edge taken at it, 9 errors) and, when it asks for the first access one
edge early, at the fast corner (78 errors, the first at -4.5 ns);
``power-density`` on LEF limits cut to a tenth, a garbled line, a missing
file, a layer with no limit, and a shape list without the Metal1 rails
(166,590 VDD segments on no shape). ``scripts/check_floorplan.py`` failed on a
turned bank, another utilization, a removed pad filler and a chain ending
on a synchronizer's first stage; ``constraints/check_constraints.tcl`` on a
constraint that matches nothing and on an untimed endpoint; the
equivalence proof on a netlist with two flop inputs swapped; and the
model's self-checks on one wrong CORDIC angle constant.

Since release 1.2, ``make signoff`` also runs ``check-unloaded`` on ECO 2's
final database (no cell but a physical-only one with an output that drives
nothing; runs/h1_eco2.rst) and ``eco2-view-checks`` on its hand-off views:
``check-views``, ``check-view-timing`` (every view timed as its reader would,
each port's setup and hold slack within -0.15 and +0.02 ns of sign-off's),
``check-spef`` (every routed net's capacitance and resistance within 1% of
sign-off's typical parasitics) and ``view-timing-faults``
(doc/integration.rst). Each was seen to fail on a bad input:
``check-unloaded`` on release 1.1's final database (seven cells);
``check-view-timing`` on a view with one setup table raised by 0.2 ns and on
one with it lowered by 0.2 ns, on the views read without their derates and
with sign-off's on every arc, and on release 1.1's views; ``check-spef`` on
release 1.1's SPEF (33,766 nets beyond 1%) and on a SPEF of release 1.1's
database with seven nets without wires; ``check-views`` on views without
arcs for ports that their mode does not use before those were named (run
v1).

Since release 1.3, the signed-off RTL and bench are release 1.2's with the
patches in ``eco/`` (runs/h2_eco3.rst), and ECO 4 of release 1.4, a change of
the grid and the fill alone, keeps them. Sign-off reads the patched copy
through its design file (``eco3/src/design.json`` of the build folder), so
its bench, coverage, mutants and gatesim checks run on the patched RTL, its ``equiv`` check compares the final netlist with the
resynthesized patched RTL and its ``rtl`` check with the patched RTL itself.
``make eco3-bench`` runs every bench run on the patched copy, and ``make ci``
runs sign-off's design, bench, coverage and mutants checks on it. The
patched ``errors`` run was seen to fail on release 1.2's RTL (the packet of
the first rejected frame, byte 148); the generator raised on a model that
takes pass two's copy only for accepted frames (no packet of frame 8) and
on one that ignores ``CONTROL.status`` (a packet in output line 18); and the
peak window failed on a case without one (``+test=workload
+case=extremes``). Release 1.2's RTL and bench, in
``rtl/`` and ``tests/``, stay as they were released, and their runs in the
table above still pass on them.
