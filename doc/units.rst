Units
=====

Each unit is one module in one file under ``rtl/``. This section gives the
signals between units and their timing; the processing rules are in
:doc:`spec`. Every unit is clocked by the internal pixel clock ``pix_clk``
and reset by the synchronized ``pix_rst_n``, which is also asserted while a
memory BIST run is active, unless stated otherwise.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - receiver
     - ``pix_rx``
     - captures the sensor bus, assembles words, decodes SAV and EAV,
       counts lines, rows and tile rows, checks the raster, parses
       configuration packets, keeps the line time
   * - configuration
     - ``cfg_regs``
     - master registers and the three shadow copies
   * - line buffer
     - ``line_buffer``
     - 17-line circular buffer over 11 banks, column buses with equal read
       latency
   * - pass one
     - ``tile_accum``
     - per-tile sums, read-modify-write into the statistics RAMs
   * - smoother
     - ``field_smoother``
     - 3x3 weighted mean of tile statistics, per-frequency gain, field RAM
       writes
   * - pass-two timing
     - ``pass2_timing``
     - line descriptor history, replay of the raster 16 lines later, every
       pass-two read, the field window
   * - interpolator
     - ``field_interp``
     - bilinear field value at each pixel
   * - correction
     - ``mpi_subtract``
     - subtracts the field from I and Q of each frequency
   * - CORDIC
     - ``cordic_vector``
     - shared pipelined vectoring CORDIC, one iteration a stage
   * - unwrap
     - ``phase_unwrap``
     - two-frequency unwrapping, depth scaling, confidence flags
   * - formatter
     - ``pix_tx``
     - output codes, result bytes, status packet

Line time
---------

``pix_rx`` restarts the line time ``line_time`` (12 bits, saturating at
4095) at 0 in the clock in which it flags ``line_start`` for a decoded SAV.
It presents pixel ``x`` of an active line (``word_valid``) when
``line_time = 4 x + 4``. Phases are ``line_time[1:0]``.

Line descriptor
---------------

``pix_rx`` gives each line a descriptor, complete at its EAV
(``line_end`` pulse), and ``pass2_timing`` keeps the last 16 in a history
shifted at each ``line_start``: entry ``k`` describes line ``n - k`` while
line ``n`` arrives.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``active``
     - 1
     - an active row of an accepted frame
   * - ``y``
     - 9
     - row in the frame
   * - ``tile_row``
     - 3
     - tile-row index ``s mod 6`` (``s mod 3`` is the statistics slot,
       ``s mod 2`` the field slot)
   * - ``slot``
     - 5
     - line-buffer slot ``n mod 17``
   * - ``width_tiles``
     - 7
     - ``C`` of the line's frame
   * - ``frame_end``
     - 1
     - the first line after a frame's last row

The smoother uses entries 15 and 7: a field row is computed during line
``n`` when entry 15 is active with ``y mod 8 = 0``, and tile row ``t + 1``
exists when entry 7 is active with ``y`` equal to entry 15's ``y + 8``.
Pass two replays entry 16.

Field RAM port
--------------

``u_field`` is shared: ``field_smoother`` writes only when
``line_time[1:0] = 1`` and ``pass2_timing`` reads only when
``line_time[1:0] = 3``. ``felsite_core`` merges the two requests.

Pass-two datapath
-----------------

``field_interp``, ``mpi_subtract``, ``cordic_vector`` and ``phase_unwrap``
form one pipeline of fixed latency. A side-band of ``SIDE_WIDTH`` bits and
the valid bit advance through every stage in every clock, so an event put on
the side-band at the input comes out exactly ``PASS2_LATENCY`` clocks later
with the result of the pixel it went in with, or alone.
