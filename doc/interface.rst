Interface
=========

This is what is seen at the ports and registers of ``felsite_chip``. A
testbench that drives the ports as described here and checks the outputs
against these rules and :doc:`spec` verifies the design.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``pix_in_clk``
     - in
     - 1
     -
     - sensor's forwarded pixel clock, 100 MHz
   * - ``pix_in_valid``
     - in
     - 1
     - ``pix_in_clk``
     - beat valid
   * - ``pix_in_data``
     - in
     - 16
     - ``pix_in_clk``
     - sensor beat
   * - ``pix_out_clk``
     - out
     - 1
     -
     - forwarded output clock, in phase with ``pix_in_clk``
   * - ``pix_out_valid``
     - out
     - 1
     - ``pix_out_clk``
     - host beat valid
   * - ``pix_out_data``
     - out
     - 8
     - ``pix_out_clk``
     - host beat
   * - ``rst_n``
     - in
     - 1
     - async
     - pixel-domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, 0 in use
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock, 25 MHz at most, asynchronous; scan clock in test mode
   * - ``tms``
     - in
     - 1
     - ``tck``
     - JTAG mode select; scan enable in test mode
   * - ``tdi``
     - in
     - 1
     - ``tck``
     - JTAG data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - JTAG data out, driven only in Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_in``
     - in
     - 8
     - ``tck``
     - scan chain inputs, test mode only
   * - ``scan_out``
     - out
     - 8
     - ``tck``
     - scan chain outputs, test mode only

Inputs are sampled at the rising edge of their clock. Host bus outputs
change after the rising edge of ``pix_out_clk`` and are sampled by the host
at the next rising edge. ``tdo`` and ``scan_out`` change after the rising
edge of ``tck``. Every register is reset by ``rst_n`` or ``trst_n``; the
timing of both resets is in :doc:`spec`.

Sensor bus
----------

A beat is taken at each rising edge of ``pix_in_clk`` with ``pix_in_valid``
high. Sync codes are four beats:

.. list-table:: Sync code
   :header-rows: 1

   * - beat
     - value
   * - 0
     - 0xFFFF
   * - 1
     - 0x0000
   * - 2
     - 0x0000
   * - 3
     - ``{XY, XY}``, the same byte in both halves

``XY = {1, F, V, H, V^H, F^H, F^V, F^V^H}`` as in BT.656. H is 0 for SAV and
1 for EAV, V is 1 on blanking lines and F is 1 on the SAV and EAV of the
first row of a frame. A code whose halves differ or whose protection bits
are wrong is ignored and sets the protection error of the frame's status.
An ignored EAV leaves its line open, so the fall of ``pix_in_valid`` after
it also sets the valid-gap error. The receiver looks for the preamble at
every beat. ``pix_in_valid`` may also be high between an EAV and the next
SAV. Those beats are ignored, apart from that search. Every data and packet
beat differs from 0x0000 and 0xFFFF.

.. list-table:: Raw pixel word, four beats, beat 0 first
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - ``I1``, signed
   * - 23:12
     - ``Q1``, signed
   * - 35:24
     - ``I2``, signed
   * - 47:36
     - ``Q2``, signed
   * - 61:48
     - ambient (not used by the processing)
   * - 62
     - ``sat_1``, frequency 1 saturated
   * - 63
     - ``sat_2``, frequency 2 saturated

Beat ``k`` carries bits ``16 k + 15 .. 16 k``.

Configuration packet
--------------------

A configuration packet stands in a blanking line, from the beat after the
SAV to the beat before the EAV. Its first beat is 0x4350; a blanking line
whose first beat differs carries no packet. The rest are pairs of guarded
beats. A guarded beat ``b`` is well formed when ``b[15] = ~b[14]`` and
``b[7] = ~b[6]``, and its 14-bit payload is ``{b[14:8], b[6:0]}``.

.. list-table:: Register write, two guarded beats
   :header-rows: 1

   * - beat
     - payload bits 13:8
     - payload bits 7:0
   * - A
     - address 5:0
     - data 15:8
   * - B
     - data 7:0 (payload 13:6)
     - tag ``101010`` (payload 5:0)

A write is carried out when both beats are well formed and the tag matches;
it takes effect at once on the master register. A malformed pair, or a
single beat left before the EAV, is dropped and sets the packet error of
the next status packet; the rest of the packet is still parsed. A write to
an address that is not in the table below is ignored without error. Bits
above a register's width are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - used by
     - meaning
   * - 0x00
     - ``FREQ_RATIO``
     - 3:0
     - 4
     - pass two
     - ``M`` of the frequency pair ``M : M + 1``; 0 acts as 1
   * - 0x01
     - ``GAIN_1``
     - 7:0
     - 64
     - smoother
     - indirect gain of frequency 1, in 1/256
   * - 0x02
     - ``GAIN_2``
     - 7:0
     - 64
     - smoother
     - indirect gain of frequency 2, in 1/256
   * - 0x03
     - ``WEIGHTS``
     - 11:0
     - 0x124
     - smoother
     - ``center`` 3:0, ``edge`` 7:4, ``corner`` 11:8
   * - 0x04
     - ``AMP_THRESHOLD``
     - 15:0
     - 32
     - pass two
     - low-signal threshold on ``A >> 4``
   * - 0x05
     - ``RESIDUAL_THRESHOLD``
     - 14:0
     - 8192
     - pass two
     - unwrap-error threshold on ``|e|``
   * - 0x06
     - ``DEPTH_SCALE``
     - 15:0
     - 1499
     - pass two
     - depth LSBs per turn of frequency 2
   * - 0x07
     - ``CONTROL``
     - 2:0
     - 0x7
     - see bits
     - bit 0 ``correct`` (pass two), bit 1 ``sat_exclude`` (pass one),
       bit 2 ``status`` (pass two)

Host bus
--------

``pix_out_valid`` is high for every byte of a sync code, result or status
packet and low otherwise. Sync codes are the 8-bit BT.656 codes 0xFF, 0x00,
0x00, ``XY``, with ``XY`` as on the sensor bus. A result is four bytes, byte
0 first: with the payload ``p`` below, byte ``k`` is ``{~q[6], q[6:0]}``
where ``q = p[7 k + 6 : 7 k]``. A byte of that form is never 0x00 or 0xFF.

.. list-table:: Result payload
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - depth
   * - 24:14
     - amplitude
   * - 25
     - saturated
   * - 26
     - low_signal
   * - 27
     - unwrap_error

Results of a line are sent on consecutive clocks, four bytes a pixel, pixel
0 first, from the clock after the last SAV byte, and the EAV follows the
last result at once. The SAV of an output line comes at a fixed delay after
the SAV of the input line that it belongs to.

.. list-table:: Status packet, after the SAV of an output blanking line
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header 0xA5
   * - 1
     - frame count 6:0
   * - 2
     - frame count 13:7
   * - 3
     - ``C``, the pixel count of row 0 divided by 8 and rounded down, at
       most 127
   * - 4
     - ``T``, the number of rows divided by 8 and rounded down (rows beyond
       480 not counted)
   * - 5
     - errors: bit 0 protection, 1 width mismatch, 2 illegal geometry,
       3 packet, 4 valid gap
   * - 6
     - writes to the registers of the table above carried out from the end
       of the previous frame to the end of this one, mod 128

Bytes 1 to 6 are guarded as result bytes (seven payload bits each). The
frame count is the frame's own number: frames are counted from 1 after
reset, rejected frames included. The error flags cover everything seen from the end of the
previous frame to the end of this one, so a packet error in the blanking
before a frame is reported with that frame.

JTAG
----

The TAP, its instructions and data registers and the memory BIST are
described in :doc:`test`.

Requests that meet
------------------

Where two requests can meet on one resource, the outcome is fixed as below,
or the order is free. The last column names the bench run that shows it
(:doc:`verification`). The first four rows are inside the datapath and are
seen at the pins only through the results, which every streaming run
compares with the model.

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - resource
     - requests that can meet
     - outcome
     - run
   * - line-buffer bank
     - receiver write and pass-two read
     - never in one clock: writes in phase 0, reads in phase 2; a read of
       slot ``(n - 16) mod 17`` during line ``n`` always returns line
       ``n - 16``
     - every streaming run
   * - line-buffer slot
     - line ``n + 1`` written while line ``n - 16`` is read
     - different slots; slot ``(n + 1) mod 17`` is read during line ``n`` and
       written only during line ``n + 1``
     - every streaming run
   * - statistics entry
     - pass-one read-modify-write and smoother read of one tile
     - the smoother reads a tile of row ``t + 1`` only after pass one's last
       write to it in that row, so it sees the complete sum
     - every streaming run
   * - field entry
     - smoother write of row ``t`` and pass-two read of row ``t - 2`` (same
       slot)
     - pass two reads column ``c`` (at line time ``32 c - 13`` and
       ``32 c - 5``) before the smoother writes it (at ``32 c + 93``)
     - every streaming run
   * - configuration
     - packet write while a frame streams, and a unit's shadow copy
     - a write lands in the master register at once; a unit uses the value
       of its shadow copy, taken at its frame start, so a frame still in
       pass two is finished on the old values
     - ``config``, ``errors``
   * - SRAM port
     - memory BIST and functional access
     - BIST owns every macro from the start of a run until its request
       falls, and the functional datapath is held in reset meanwhile; after
       BIST the receiver waits for the next frame start
     - ``mbist``
   * - sensor and host bus
     - BIST request while a frame streams in and its results go out
     - no host byte is sent in the run, which starts at the third pixel
       clock edge after the request rises, wherever it falls in the frame
       (in a line, in horizontal blanking or in the last line); the bytes
       sent before it are the start of the stream, cut anywhere, and the
       sensor beats from the fourth edge on are ignored until the release
     - ``mbist``
   * - sensor and host bus
     - BIST request falling while a frame streams in
     - done and pass fall at the third pixel clock edge after the request
       falls, bist_active at the fifth, and the datapath leaves reset after
       the seventh. The receiver takes the first SAV whose first beat is
       sampled at the eighth edge or later, and the lines up to the next
       frame start belong to no frame. The host gets a whole output line
       for each of those lines, 16 line times later, as after ``rst_n``.
       The run resets the whole datapath, its configuration registers and
       frame count included, so no status packet of the frame that the run
       cut is sent, and the first frame after the release is processed on
       the reset values of the registers
     - ``mbist``
   * - BIST run
     - reset by ``tms`` (five ``tck`` edges with ``tms`` high) during a run
     - the TAP clears the request at the first ``tck`` edge in
       Test-Logic-Reset, and the run stops as when the request falls. The
       status register keeps its value: 0 during the march; while done
       crosses, the result if the edge that loads it (the third after done
       rises) comes no later than the edge that clears the request, else 0;
       after the load, the result, also when a shift of ``MBIST_STATUS`` is
       cut by the reset
     - ``reset_tap``
   * - BIST run
     - ``trst_n`` or ``rst_n`` during a run
     - ``trst_n`` drops the request and aborts the run with status 0;
       ``rst_n`` restarts it from the beginning while the request is high
       and leaves the status as it was
     - ``reset_tap``, ``mbist``
   * - pixel datapath
     - ``trst_n`` while a frame streams
     - the stream goes on unchanged; the TAP takes its first access at the
       third rising edge of ``tck`` after ``trst_n`` rises
     - ``reset_tap``
   * - BIST request
     - the request transfer into the pixel domain and either reset
     - after ``rst_n`` the run starts from the later of the request and the
       reset's release; ``trst_n`` drops the request and no result is loaded
     - ``mbist``, ``reset_tap``
   * - BIST status
     - status capture by the TAP and a pixel-domain reset
     - the status register is loaded only when the synchronized done rises,
       from pass flags that are 0 in reset, so a cut transfer shows a
       failure, never a pass
     - ``bist_crossing``
   * - BIST status
     - status capture by the TAP and ``trst_n``
     - the status reads 0 after ``trst_n`` at any point of the transfer, and
       the next request gives a full run
     - ``reset_tap``
   * - BIST status
     - request falling at the ``tck`` edge that first samples done
     - the status stays 0, because it is loaded only while the request is
       high
     - ``mbist_fault``
   * - both domains
     - ``rst_n`` and ``trst_n`` together
     - the order of the two releases is free (``reset_both`` releases
       ``rst_n`` first, ``jtag`` releases ``trst_n`` first); each domain
       takes its first access as after its own reset
     - ``reset_both``, ``jtag``
