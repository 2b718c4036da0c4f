Test and infrastructure
=======================

The test logic of felsite_core consists of the clock and reset control
(``u_dft``), an IEEE 1149.1 TAP (``u_tap``) in the TCK domain, and a March C-
memory BIST controller (``u_mbist``) in the pixel clock domain. The controller
drives one broadcast bus into all fourteen SRAM wrappers, and each wrapper
holds its own comparator and sticky fail flag. The TAP starts a run and reads
the result through a request level and a status register, and no other signal
crosses between the two domains.

Clocks and resets
-----------------

``dft_ctrl`` selects the pixel clock, synchronizes both resets and gates the
JTAG inputs.

.. list-table::
   :header-rows: 1

   * - Output
     - Function mode (test_mode 0)
     - Test mode (test_mode 1)
   * - pix_clk
     - pix_in_clk, through the clock mux ``u_clock_mux``
     - tck
   * - pix_rst_n
     - rst_n through ``u_pix_reset``
     - rst_n, bypassing the synchronizer
   * - tck_rst_n
     - trst_n through ``u_tck_reset``
     - held asserted (0)
   * - scan_enable
     - 0
     - tms
   * - tap_tms, tap_tdi
     - tms, tdi
     - 0

Both reset synchronizers assert asynchronously and release after two rising
edges of their clock. The minimum reset lengths are 3 pix_clk periods for
rst_n and 2 tck periods for trst_n.

A release is taken at the first rising edge of its clock that it reaches
ahead of the synchronizer's recovery time. One that comes at the pins within
a window around a rising edge may be taken at that edge or at the next, so it
may cost one clock and never more. The first access of the table below is
then counted from the later edge. The windows of the final layout, from
static timing at the pins, are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Slow corner
     - Fast corner
   * - rst_n, against pix_in_clk
     - 0.4 ns before to 0.8 ns after the edge
     - 0.1 ns before to 0.4 ns after
   * - trst_n, against tck
     - 1.1 to 1.8 ns after the edge
     - 0.4 to 0.8 ns after

A release outside its window is taken at the edge that it precedes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - First access accepted
   * - rst_n
     - Every pixel-domain register with a reset, including the BIST controller, done,
       pass[13:0] and the fail flags and read pipelines of the wrappers
     - The receiver accepts the next frame start after pix_rst_n is released,
       two pix_clk edges after rst_n rises
   * - trst_n
     - The TAP state (Test-Logic-Reset), the instruction (IDCODE), the request
       and the status register
     - The first TCK rising edge after the two-edge release, which is the
       third rising edge after trst_n rises
   * - TMS held high for five TCK edges
     - The TAP state, the instruction and the request. The status register is
       kept.
     - The next TCK rising edge

A TAP reset drops the request, so it also aborts a run and returns done and
pass to 0 in the pixel domain.

SRAM wrappers
-------------

``sram_1024x64`` and ``sram_256x64`` hold the macro as ``u_macro``
(RM_IHPSG13_1P_1024x64_c2_bm_bist or RM_IHPSG13_1P_256x64_c2_bm_bist) and
differ only in the width of ``addr``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - Pixel clock and pixel-domain reset
   * - test_enable
     - in
     - 1
     - Scan enable for the capture clock gate
   * - req, we
     - in
     - 1
     - Functional access this clock, 1 for a write
   * - addr
     - in
     - 10 or 8
     - Word address
   * - wdata
     - in
     - 64
     - Write data, written without a bit mask
   * - rdata
     - out
     - 64
     - Capture register ANDed with rvalid
   * - rvalid
     - out
     - 1
     - Read valid, high for one clock
   * - bist_sel
     - in
     - 1
     - The BIST bus owns the macro port
   * - bist_req, bist_we
     - in
     - 1
     - BIST access and write
   * - bist_addr
     - in
     - 10
     - BIST address. The 256-word wrapper acts only when bist_addr[9:8] is 0.
   * - bist_data
     - in
     - 1
     - Background bit for writes, expected bit for compared reads
   * - bist_compare
     - in
     - 1
     - This BIST read is compared
   * - bist_clear
     - in
     - 1
     - Clears the fail flag
   * - bist_fail
     - out
     - 1
     - Sticky, set when a compared word differs from {64{expected}}

A read presented in clock k reaches the macro pins at the edge that ends
clock k. The macro output is loaded into the capture register at the next
edge, so rdata and rvalid are valid in clock k+2 and rdata is zero in every
other clock. A_DOUT (7.35 ns clock-to-output at the slow corner) goes straight
into the capture register. That register sits behind a clock gate enabled by
the registered read and has no load enable, which is safe because A_DOUT only
changes on reads. The comparator checks the captured word in clock k+2 against
the expected bit delayed to match, and the fail flag is visible from clock
k+3.

The macro pins are driven as follows: A_MEN is the access, A_WEN the write,
A_REN the read, A_BM all ones and A_DLY 1. The macro's own BIST port is tied
off with A_BIST_EN low.

Memory BIST
-----------

All fourteen wrappers are tested in parallel with March C- over addresses 0
to 1023. The 256-word wrappers take part in the accesses below address 256.
The controller issues one operation per clock, and the read and write of an
element are issued on consecutive clocks for the same address.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Clocks
   * - 0
     - up
     - w0
     - 1,024
   * - 1
     - up
     - r0, w1
     - 2,048
   * - 2
     - up
     - r1, w0
     - 2,048
   * - 3
     - down
     - r0, w1
     - 2,048
   * - 4
     - down
     - r1, w0
     - 2,048
   * - 5
     - up
     - r0
     - 1,024

A run takes 10,244 pixel clocks from the rise of bist_active to the rise of
done. That count is made up of one clock with bist_clear, 10,240 operations
and 3 clocks in which the last compared read reaches the fail flags. Counted
from the request at the synchronizer input, done rises at the 10,247th pixel
clock edge (102.5 us at 100 MHz).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - request_async
     - in
     - TAP request level, synchronized here
   * - bist_active, bist_sel
     - out
     - High from the start of a run until the request falls. The functional
       datapath (receiver, configuration registers, pass one, smoother,
       pass two and formatter) is held in reset while bist_active is high.
   * - bist_req, bist_we, bist_addr, bist_data, bist_compare, bist_clear
     - out
     - Broadcast bus, registered
   * - fail[13:0]
     - in
     - Fail flags of the wrappers
   * - done, pass[13:0]
     - out
     - Result, held while the request stays high

The bus bits are assigned to the wrappers as follows.

.. list-table::
   :header-rows: 1

   * - fail and pass bit
     - Wrapper
   * - 0 to 10
     - u_lbuf.u_bank_0 to u_lbuf.u_bank_10
   * - 11
     - u_stats_1
   * - 12
     - u_stats_2
   * - 13
     - u_field

A run starts when the synchronized request is high and the controller is
idle with done low. bist_active rises at the third pixel clock edge after the
request rises. At the end, done rises and pass[i] is set only for a wrapper
whose fail flag is low, so pass is 0 in reset, during a run and after any
reset. When the synchronized request falls, done and pass return to 0 at the
third edge after the request fell, and bist_active falls two clocks later,
once no BIST read is left in a wrapper. The functional datapath leaves reset
two edges later, through its own reset synchronizer, and its receiver waits
for the next frame start. A request that falls during a run aborts it. After
a pixel reset with the request still high, a new run starts from the
beginning, and bist_active rises at the fifth pixel clock edge after
``rst_n`` rises.

JTAG TAP
--------

The TAP implements the sixteen-state controller of IEEE 1149.1 with a 4-bit
instruction register, which captures 4'b0001. The IDCODE instruction is
selected after reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 4'b0001
     - IDCODE
     - Device identification, 32'h1F351001
     - 32
   * - 4'b1000
     - MBIST_CTRL
     - BIST request, loaded at Update-DR and captured from the request
     - 1
   * - 4'b1001
     - MBIST_STATUS
     - Captured from the status register
     - 15
   * - 4'b1111 and every other code
     - BYPASS
     - Bypass, captures 0
     - 1

.. list-table::
   :header-rows: 1

   * - IDCODE bits
     - Field
     - Value
   * - 31:28
     - Version
     - 1
   * - 27:12
     - Part number
     - 0xF351
   * - 11:1
     - Manufacturer
     - 0, to be assigned at integration
   * - 0
     - Fixed
     - 1

.. list-table::
   :header-rows: 1

   * - Status bits
     - Meaning
   * - 0
     - done
   * - 14:1
     - pass[13:0]

Every data register shifts out least significant bit first. TDO is launched
from the rising edge of TCK, half a period earlier than the standard's
falling edge, and the host samples it at the next rising edge as usual. With
the output budget of 45% of the 40 ns period this leaves 22 ns for the path
to the pad, where a falling-edge launch would leave 2 ns. tdo_en is high only
in Shift-IR and Shift-DR, and never in test mode because the TAP is then held
in reset. The Update-IR and Update-DR actions take place at the rising edge
that leaves the update state.

Status handshake
----------------

The status register is in the TCK domain. It is reset only by the TAP reset
and cleared when the request changes from 0 to 1. It is loaded with
{pass[13:0], 1'b1} at the third TCK edge after done rises, while the request
is high, from a two-flop synchronizer on done and an edge detector. pass is
not synchronized, because it settles together with done in the pixel domain
and is stable for at least two TCK edges before the synchronized done rises.

A host runs the test as follows.

1. Load MBIST_CTRL and shift a 1, which clears the status register.
2. Load MBIST_STATUS and read 15 bits until bit 0 is 1.
3. Take pass[13:0] from bits 14:1.
4. Load MBIST_CTRL and shift a 0, which releases the memories.

The load is triggered by the rising edge of the synchronized done, so a done
still high from an earlier run never loads the status of a new request.

A pixel reset does not change the status register. If it arrives while the
result is being transferred, done and pass are cleared together, so the TAP
either misses the done pulse or samples pass bits at 0. The reset can
therefore hide a pass but never report one that the run did not give. When
the request is still high, the run that follows the reset loads the status
again at its end.

Test mode
---------

With test_mode high, every pixel-domain register is clocked by tck through
the clock mux, tms becomes the scan enable, and the clock gates open while
scan_enable is high. rst_n resets the pixel registers directly, bypassing the
synchronizer. The TAP is held in reset and its tms and tdi inputs are forced
to 0, so tdo_en stays low. The clock mux select is static in every mode,
which is why a plain mux cell serves as the clock mux.

Test models
-----------

The SRAM models in tests/models replace the kit models when they are listed
in place of them. They behave like the macro and can hold one stuck bit,
which is selected by plusargs.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
     - Default
   * - +sram_fault=PATH
     - Hierarchical suffix of the faulty macro, such as u_bank_3.u_macro
     - none
   * - +sram_fault_bit=N
     - Data bit
     - 0
   * - +sram_fault_value=V
     - Stuck value
     - 1
   * - +sram_fault_addr=A
     - Faulty word
     - every word
   * - +sram_fault_writes=K
     - The bit sticks only after K writes to the faulty word
     - 0

With +sram_fault_addr=1023 and +sram_fault_writes=5 on a 1024-word macro the
fault can be found only by the final read of the run, which checks that the
controller waits long enough for the last compare. The same directory holds
behavioural stand-ins for sg13g2_slgcp_1 and sg13g2_mux2_2, because the kit
models of these cells rely on specify-block delayed nets that Verilator
leaves undriven.
