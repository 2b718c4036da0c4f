Felsite-MPI specification
=========================

Felsite-MPI removes multipath interference from the raw stream of a
dual-frequency time-of-flight sensor. It receives raw samples from a VGA
industrial sensor on a 16-bit source-synchronous bus, estimates the
low-frequency indirect (multipath) component of each frequency from 8x8 tile
statistics, subtracts it from every pixel, solves phase and amplitude with a
shared CORDIC, unwraps the two phases to depth and sends one 32-bit result per
pixel to the host on an 8-bit bus. The chip is one flat level,
``felsite_chip``, in IHP SG13G2 with its own pad ring, 14 single-port SRAM
macros and about 25,400 logic cells, on a 100 MHz pixel clock.

The planned size was first given as about 31,000 cells, an estimate made
before synthesis. Synthesis of the RTL gave 24,931 logic cells with 16 CORDIC
iterations and 25,311 with the 18 that the frozen RTL has, without buffers
and tie cells, so the plan is about 25,400 cells and the ceiling of the
limits (50,800) is twice that.

The ports, packets and registers are given in :doc:`interface`; this document
gives the processing rules, the timing of the two passes and the derivation
of the main sizes. Test logic is described in :doc:`test` and the floorplan
in :doc:`floorplan`.

Data flow
---------

.. code-block:: text

   sensor bus -> pix_rx -> line_buffer (17 lines, 11 banks) ------------+
                   |                                                    |
                   +-> tile_accum -> statistics RAMs (3 tile rows)      |
                                         |                              v
                                   field_smoother -> field RAM -> field_interp
                                                    (2 rows)            |
                                                                  mpi_subtract
                                                                        |
                                                                  cordic_vector
                                                                        |
                                                                  phase_unwrap
                                                                        |
                                                        host bus <- pix_tx

Pass one (``tile_accum``) sums I, Q and a sample count for each frequency
over each 8x8 tile while the frame arrives. The smoother turns three tile
rows of sums into one row of the indirect field. Pass two reads each pixel
back from the line buffer 16 line times after it arrived, interpolates the
field at the pixel, subtracts it and solves depth. ``pass2_timing`` replays
the input raster 16 line times later and drives every pass-two read.

Numbers
-------

All arithmetic is integer and two's complement. ``>>`` is an arithmetic
shift right (floor), ``floor`` rounds towards minus infinity and
``sgn(v)`` is -1, 0 or 1. A raw sample is a 12-bit signed value in
[-2048, 2047]. The reference model (``model/felsite_model.py``) implements
every rule below bit for bit; where this text and the model disagree, the
text is wrong and must be fixed.

Raster
------

A line starts with an SAV code and ends with an EAV code (see
:doc:`interface` for the codes). The sensor keeps ``pix_in_valid`` high on
every clock from the first preamble beat of an SAV to the last beat of the
following EAV. An active line (V = 0) carries ``4 W`` data beats between its
codes, four beats per pixel. A blanking line (V = 1) carries nothing or one
configuration packet.

A frame starts at an SAV with F = 1 and V = 0. Its rows ``y = 0, 1, ...``
are the active lines from there on, and the frame ends at the next SAV with
V = 1. Active lines outside a frame are ignored. The frame's width ``W`` is
the pixel count of its row 0, and its height ``H`` is its number of active
lines.

.. list-table:: Legal rasters
   :header-rows: 1

   * - quantity
     - rule
   * - width W
     - 64 to 640, a multiple of 8, equal on every row
   * - height H
     - 16 to 480, a multiple of 8
   * - line period (SAV to SAV)
     - at least ``4 W + 72`` clocks, the same for every line of a stream
   * - vertical blanking
     - at least one blanking line between frames
   * - tile columns and rows
     - ``C = W / 8`` and ``T = H / 8``

The line period covers the SAV, the data and the EAV (``4 W + 8`` beats)
and at least 64 clocks of horizontal blanking. Those 64 clocks are needed
by the smoother, which finishes a tile row's last field entry after the
line's last pixel (see `Schedule within a line`_).

A frame whose row 0 has a width outside the legal set is rejected: none of
its lines is written, processed or sent as an active line, and its status
packet reports the error. Rows beyond 480 are ignored and set the
illegal-geometry error. For a frame that
breaks any other rule (a row of another width, a height that is not legal,
a gap in ``pix_in_valid`` inside a line) the results of that frame are not
specified, its status packet reports the error, and the next frame is
processed normally.

Lines are numbered continuously, blanking lines included: line ``n`` is the
n-th SAV since reset. Tile rows are numbered continuously across frames:
index ``s`` increases by one at every active row with ``y mod 8 = 0``. Field
rows share the index of the tile row whose sample they hold.

Pass one
--------

For each pixel ``(x, y)`` of an accepted frame and each frequency ``f``
(1 and 2), the sample ``(I_f, Q_f)`` is added to tile ``(x >> 3, y >> 3)``
unless its saturation flag ``sat_f`` is set and ``CONTROL.sat_exclude`` is
1. The tile's entry holds, per frequency,

.. list-table:: Statistics entry (one macro per frequency)
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - ``SI``, sum of I, signed
   * - 35:18
     - ``SQ``, sum of Q, signed
   * - 42:36
     - ``N``, number of samples added, 0 to 64
   * - 63:43
     - zero

Tile row index ``s`` is stored at entry ``(s mod 3) * 80 + column``. The
first row of a tile row (``y mod 8 = 0``) starts each entry from zero, so no
clearing is needed between frames or after reset.

Smoother
--------

Field row ``t`` of a frame is computed from tile rows ``t - 1``, ``t`` and
``t + 1`` during input line ``8 t + 15`` counted from the frame's row 0
(continuous line numbering, so for the last rows of a frame this is a
blanking line or a line of the next frame). For column ``c`` and frequency
``f``, with the nine neighbours ``(r, k)``, ``r`` in ``t-1 .. t+1`` and ``k``
in ``c-1 .. c+1``, each clamped into ``[0, T-1]`` and ``[0, C-1]`` (a
neighbour outside the frame is replaced by the frame's first or last row or
column, counted once for each position it stands for):

.. code-block:: text

   w(r, k) = WEIGHTS.center  if r = t and k = c
             WEIGHTS.edge    if exactly one of r, k differs
             WEIGHTS.corner  if both differ
   NI = sum w(r, k) * SI(r, k)      NQ = sum w(r, k) * SQ(r, k)
   D  = sum w(r, k) * N(r, k)
   FI = sgn(NI) * floor(|NI| * GAIN_f / (16 * D))    (0 when D = 0)
   FQ = sgn(NQ) * floor(|NQ| * GAIN_f / (16 * D))    (0 when D = 0)

``FI`` and ``FQ`` are the indirect field in units of 1/16 of a raw LSB. The
bounds ``|SI| <= 2048 N`` give ``|NI| <= 2048 D`` and so
``|FI| <= 2048 * 255 / 16 = 32640``: the values fit 16 bits and no clamp is
needed. ``|NI|`` needs 25 bits, ``D`` 14 bits and ``|NI| * GAIN`` 33 bits.

.. list-table:: Field entry
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``FI`` of frequency 1
   * - 31:16
     - ``FQ`` of frequency 1
   * - 47:32
     - ``FI`` of frequency 2
   * - 63:48
     - ``FQ`` of frequency 2

Field row index ``s`` is stored at entry ``(s mod 2) * 80 + c``. Its
vertical sample point is the lower edge of tile row ``t`` (pixel row
``8 t + 8``) and its horizontal one the tile centre (column ``8 c + 3.5``).
A sample at the tile centre would need tile row ``t + 2`` and 19 line times
of buffering, which neither the 17-line buffer nor the latency bound allows.

Interpolation and subtraction
-----------------------------

Pass two interpolates the field bilinearly at each pixel and clamps at the
frame edges:

.. code-block:: text

   u  = 2 x - 7
   c0 = 0, ax = 0                       if u < 0
   c0 = u >> 4, ax = u & 15             otherwise
   c0 = C - 1, ax = 0                   if c0 >= C - 1
   t0 = 0, ay = 0                       if y < 8
   t0 = (y - 8) >> 3, ay = (y - 8) & 7  otherwise
   c1 = min(c0 + 1, C - 1)
   t1 = t0 if y < 8, t0 + 1 otherwise
   Hr = (16 - ax) * F(r, c0) + ax * F(r, c1)      for r = t0, t1
   Fi = ((8 - ay) * Ht0 + ay * Ht1) >> 7

``t0`` never exceeds ``T - 2``, so ``t1`` is always a row of the frame, and
rows 0 to 7 read only field row 0, which is written before line 16. The
interpolated value is applied to each of the four components:

.. code-block:: text

   Ic = 16 I - Fi    if CONTROL.correct is 1
   Ic = 16 I         otherwise

``Ic`` lies in [-65408, 65392] and is carried as 18 bits.

The smoother overwrites field row ``t - 2`` (same slot as ``t``) during
line ``8 t + 15`` while pass two still reads it for pixel row ``8 t - 1``.
The smoother writes column ``c`` only after pass one has finished tile
``(t + 1, c + 1)``, and pass two has fetched column ``c`` of row ``t - 2``
before it starts pixel ``8 c - 4`` of that row, so every read sees the row
that it needs. This ordering is a requirement. The reference model keeps
the field and statistics memories slot by slot with these times, so a read
after the overwrite changes the results of rows ``8 t - 1``, which every
streaming run compares at the pins.

CORDIC
------

Each frequency's ``(Ic, Qc)`` is converted to amplitude and phase by a
vectoring CORDIC with ``CORDIC_ITERATIONS`` iterations (``N``, a parameter
of 13 to 18, 16 at first synthesis). ``X`` and ``Y`` are 20-bit signed and
``Z`` is an 18-bit phase (full circle = 2^18).

.. code-block:: text

   X0, Y0, Z0 = -Ic, -Qc, 2^17     if Ic < 0
   X0, Y0, Z0 =  Ic,  Qc, 0        otherwise
   for i = 0 .. N-1:
       if Y >= 0:  X, Y, Z = X + (Y >> i), Y - (X >> i), Z + A(i)
       else:       X, Y, Z = X - (Y >> i), Y + (X >> i), Z - A(i)
   amplitude A = X_N                       (non-negative, below 2^18)
   phase     P = ((Z_N + 2) >> 2) mod 2^16 (Z_N taken mod 2^18)

The angle constants are ``A(i) = floor(atan(2^-i) * 2^18 / (2 pi) + 0.5)``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - A(i)
     - 32768
     - 19344
     - 10221
     - 5188
     - 2604
     - 1303
     - 652
     - 326
     - 163
   * - i
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
   * - A(i)
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1
     - 0

The amplitude carries the CORDIC gain (1.6468 for N of 13 and more) and the
16 times scale of ``Ic``. The bound ``|Ic| < 2^16`` gives ``X_N < 2^16 *
1.415 * 1.647 < 2^18``, so 20 bits never overflow.

Unwrapping and depth
--------------------

The frequency pair is set by ``FREQ_RATIO`` as ``f1 : f2 = M : (M + 1)``
with ``M`` from 1 to 15 (0 acts as 1). With ``P1`` and ``P2`` the phases of
the two frequencies:

.. code-block:: text

   E  = (M + 1) * P1 - M * P2
   K  = (E + 32768) >> 16
   e  = E - 65536 K                         residual, in [-32768, 32767]
   n2 = -K          if K <= 0
        M + 1 - K   otherwise               wrap count of f2, 0 .. M
   U  = 65536 n2 + P2
   depth = min((U * DEPTH_SCALE) >> 16, 16383)

In a noise-free measurement ``M2 P1 - M1 P2`` is a whole number of turns, so
``K`` identifies the pair of wrap counts, and ``e`` measures how far the two
phases disagree. ``DEPTH_SCALE`` is the unambiguous length of ``f2``
(``c / (2 f2)``) in depth LSBs. A depth close to 0 can be reported close to
the full range ``(M + 1) * DEPTH_SCALE``, since the two are the same point
of the unambiguous range.

.. list-table:: Confidence flags
   :header-rows: 1

   * - flag
     - set when
   * - saturated
     - ``sat_1`` or ``sat_2`` of the raw sample is set
   * - low_signal
     - ``(A1 >> 4) < AMP_THRESHOLD`` or ``(A2 >> 4) < AMP_THRESHOLD``
   * - unwrap_error
     - ``|e| > RESIDUAL_THRESHOLD``

The amplitude reported is ``min((A1 + A2) >> 7, 2047)``.

Output stream
-------------

For every input line ``n`` the formatter sends one output line, the replay
of input line ``n - 16``. A replay of an active row of an accepted frame is
an active output line with ``W`` results; every other replay is an output
blanking line. The output line has the SAV and EAV codes of the replayed
line. Its SAV and EAV codes have F = 1 only on row 0 of an accepted frame,
and V = 1 on every output blanking line. An output blanking line that
replays the first line after a frame's last row (an accepted or rejected
frame) carries that frame's status packet when ``CONTROL.status`` is 1.
Output lines have the input's line period, so the host sees one output line
per input line, 16 line times later. A frame's status is held from the end
of the frame until its packet is sent; a frame that ends within 16 lines of
the previous frame's end replaces that status, so the earlier packet
reports the later frame. Only a frame of fewer than 16 rows, which breaks
the raster rules, can end so soon.

Each result is 28 payload bits sent as four bytes of seven bits with a guard
bit (see :doc:`interface`), so no output data byte is 0x00 or 0xFF and no
result or status byte can mimic the sync preamble.

Configuration and shadow copies
-------------------------------

Configuration packets arrive in blanking lines and write the master
registers at once. Pass one, the smoother and pass two each take a shadow
copy of the registers that they use when they start a frame: pass one at
the SAV of row 0, the smoother when it starts field row 0 (line 15 of the
frame) and pass two when it starts the replay of row 0 (line 16). Pass two
also takes its copy at the replay of a rejected frame's row 0. Because a
frame has at least 16 rows and packets arrive only in blanking lines, all
three copies of a frame hold the same values, and the last lines and field
rows of a frame are finished with that frame's settings while a packet for
the next frame is already in force.

Schedule within a line
----------------------

Every unit schedules from the line time ``τ``, the number of clocks since
the receiver decoded the SAV, and its phase ``τ mod 4``. The receiver
presents pixel ``x`` at ``τ = 4 x + 4``.

.. list-table:: Accesses by phase
   :header-rows: 1

   * - resource
     - phase 0
     - phase 1
     - phase 2
     - phase 3
   * - line buffer
     - receiver write of pixel ``x``
     -
     - pass-two read of pixel ``x`` of line ``n - 16``
     -
   * - field RAM
     -
     - smoother write
     -
     - pass-two window read
   * - statistics RAMs
     - pass-one read-modify-write and smoother reads, in the 32-clock window of each tile column

A line-buffer bank therefore never sees a write and a read in one clock.
Pass one sums the eight pixels of a tile column of one row in registers and
makes one read-modify-write per tile column and row. The smoother reads the
three entries of the next column for each frequency in the same window.

Line buffer
-----------

Line ``n`` is written to slot ``n mod 17`` (5 bits), at linear word address
``640 * slot + x`` over the eleven 1024-word banks (bank = address >> 10).
Pass two reads slot ``(n - 16) mod 17`` during line ``n``, which line
``n + 1`` will write next. A read returns exactly 8 clocks after its
request from every bank: request and read buses have one register stage
per channel, and nearer channels add delay stages.

Latency and throughput
----------------------

Pass two reads pixel ``(x, y)`` while the receiver takes pixel ``x`` of
line ``y + 16``, so a result leaves a fixed number of clocks after the
input beat 16 line periods later. The bound is 16 line periods plus 64
pixel clocks from the last input beat of a pixel to the last output beat of
its result.

.. list-table:: Pass-two latency with N iterations
   :header-rows: 1

   * - stage
     - clocks
   * - pad capture and word assembly
     - 2
   * - request after the receiver's word
     - 2
   * - request bus, bank access, capture and read bus (every bank)
     - 8
   * - field interpolation
     - 2
   * - subtraction
     - 2
   * - CORDIC, four components a pixel, two frequencies two clocks apart
     - N + 3
   * - unwrap, depth and flags
     - 5
   * - formatter to the fourth beat
     - 5
   * - total
     - N + 29

The budget of the plan was 53 clocks at 16 iterations; the design needs
45 at 16 and 47 at 18, so 17 clocks of the 64 are left at 18 iterations.
Interpolation and subtraction handle I1, Q1, I2 and Q2 on four consecutive
clocks through one datapath, which feeds the CORDIC the two frequencies of
a pixel two clocks apart. One result leaves every four clocks over the
active part of each line, which is 25 Mpixel/s: a 640 x 480 frame with a
line period of 2,632 clocks and 40 blanking lines takes 13.7 ms, which
allows 73 frames/s.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - line buffer
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 11
     - 17 slots of 640 words over 11,264 words
   * - tile statistics
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - one a frequency, 3 tile rows x 80 tiles
   * - indirect field
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 2 tile rows x 80 entries

Every read is captured in a register at the macro's pins, because the
slow-corner clock-to-output is 7.3 to 7.5 ns. ``A_DLY`` is tied high,
``A_BM`` to all ones, and the macros' own BIST port is tied off; memory
BIST drives the functional port through each wrapper's multiplexer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``pix_clk``
     - port ``pix_in_clk``
     - 10 ns
     - the whole datapath and memory BIST
   * - ``tck``
     - port ``tck``
     - 40 ns
     - the TAP, and every register in scan shift
   * - ``pix_out_clk``
     - generated on port ``pix_out_clk``
     - 10 ns
     - forwarded with the host bus, in phase with ``pix_clk``

In test mode ``tck`` replaces ``pix_clk`` at every register, and
``pix_out_clk`` then follows ``tck``. ``tck`` is asynchronous to
``pix_clk``. The only crossings are the two
resets, the BIST request (from ``tck`` to ``pix_clk``, a level through a
two-stage synchronizer) and the BIST status (done through a synchronizer,
the pass flags qualified by it).

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - first access accepted
   * - ``rst_n``
     - 3 ``pix_clk`` periods
     - the whole pixel domain: receiver, registers (to their reset values),
       descriptors, pipelines, formatter, memory BIST controller with its
       done and pass flags
     - the receiver accepts the first frame start whose SAV begins after the
       second rising edge of ``pix_clk`` after ``rst_n`` rises; the
       formatter sends blanking lines until then
   * - ``trst_n``
     - 2 ``tck`` periods
     - the TAP (to Test-Logic-Reset with IDCODE), the BIST request and the
       status register
     - the first rising edge of ``tck`` after two rising edges of ``tck``
       with ``trst_n`` high

Either reset can be asserted alone. ``rst_n`` alone leaves the TAP, its
request and its status register as they are: a BIST run in progress stops,
and starts again from the beginning if the request is still set. The status
register keeps the result of the last completed run, and a status transfer
cut by ``rst_n`` can only show a failure, because the pass flags fall to 0
in reset. ``trst_n`` alone drops the request, which stops a run, and leaves
the pixel datapath running. No port accepts a transfer while its logic is in
reset: the sensor bus is ignored and ``pix_out_valid`` is 0 while the pixel
domain is in reset or in a BIST run.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - clocks
     - timed
   * - func
     - 0
     - ``pix_clk``, ``pix_out_clk``, ``tck``
     - everything, with the BIST select held off
   * - shift
     - 1
     - ``tck`` at every register
     - scan shift and capture through all chains, ``tms`` (scan enable)
       switching
   * - bist
     - 0
     - as func
     - the BIST select held on, macro paths from the BIST side
