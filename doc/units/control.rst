Control
~~~~~~~

The control units are ``clock_reset``, ``spi_port`` and ``register_file``, with the wrappers
that every unit shares: ``clock_mux``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``,
``async_fifo``, ``sram_256x32`` and ``sram_256x48``. The register map and the SPI frame as the
host sees them are in the interface document (dragonet-gc interface, Registers).

Clocks
^^^^^^

Each functional clock passes a ``clock_mux`` that selects scan_clk while test_mode is high. The
mux is the kit cell sg13g2_mux2_1, instantiated so that synthesis keeps exactly one cell at each
clock root. The gated clocks are taken after the core_clk mux by ``clock_gate``, the kit's
latch-based gate sg13g2_slgcp_1, with scan_en on its test enable, so that both gated clocks run
while the chains shift and follow their enables in a capture (from release 1.3; test_mode before). From release 1.1 the other units hold gates of their own for their registers that hold
between loads (specification, Clock gates); the register file has 18 and the SPI port 2.

.. list-table:: Clock cells in clock_reset
   :header-rows: 1

   * - Instance
     - Cell
     - Output
     - Select or enable
   * - ``u_core_clk_mux``
     - clock_mux
     - core_clk
     - test_mode
   * - ``u_vid_clk_mux``
     - clock_mux
     - vid_clk
     - test_mode
   * - ``u_spi_clk_mux``
     - clock_mux
     - spi_clk
     - test_mode
   * - ``u_lms_clk_gate``
     - clock_gate
     - lms_clk
     - lms_clock_enable, scan_en
   * - ``u_avg_clk_gate``
     - clock_gate
     - avg_clk
     - avg_clock_enable, scan_en

The enables come from logic on the free core_clk. The gate latches its enable while core_clk is
low, so an enable raised in cycle t lets the rising edge at the end of cycle t through.

Resets
^^^^^^

Every register has an asynchronous reset. Each reset asserts at once when its source asserts and
is released on an edge of its own clock.

.. list-table:: Reset outputs of clock_reset
   :header-rows: 1

   * - Reset
     - Source
     - Release
     - Used by
   * - core_rst_n
     - rst_n
     - second core_clk edge after rst_n rises (``u_core_reset``)
     - register_file, coefficient banks
   * - pipe_rst_n
     - core_rst_n and the soft pipeline reset
     - one core_clk edge after core_rst_n, or after the soft reset ends
     - processing pipeline
   * - video_core_rst_n
     - core_rst_n and the soft video reset
     - as pipe_rst_n
     - core_clk side of video_input and video_output
   * - video_vid_rst_n
     - video_core_rst_n
     - second vid_clk edge after video_core_rst_n rises (``u_vid_reset``)
     - vid_clk side of video_input and video_output
   * - spi_rst_n
     - rst_n
     - with rst_n, not synchronized
     - spi_port

The two soft reset requests from the register file pass one register each on core_clk
(``pipe_reset_hold_n`` and ``video_reset_hold_n``), so the reset nets are driven by flops and do
not glitch. After a release of rst_n the pipeline and video resets therefore come free one
core_clk cycle after core_rst_n.

A soft reset starts in the cycle in which the register file performs the write of CONTROL bit 8
or 9. The request is high for exactly 32 core_clk cycles, and pipe_rst_n or video_core_rst_n is
low for exactly those 32 cycles, one cycle later. A further write of the same bit during a soft
reset restarts its count of 32. video_vid_rst_n asserts asynchronously with video_core_rst_n and
is released two vid_clk edges after it, so the vid_clk side is held for at least the 237 ns of
the soft reset plus two vid_clk periods. The register file, the coefficients, spi_port and the
other configuration are kept.

spi_rst_n is the pad reset itself. spi_clk runs only inside a frame, so a reset synchronizer on
it would hold the port in reset into the first frame after power-up. The SPI port protects
itself against a release inside a frame instead (see the armed flag below).

In test mode every reset output follows rst_n directly, so the tester controls every flop. The
soft reset flops are part of the scan chains and toggle during shift, so the test mode path
bypasses them.

SPI port
^^^^^^^^

``spi_port`` is a mode 0 slave. MOSI is sampled on the rising edge of spi_clk and MISO changes on
the falling edge. A frame is 56 bits long, counted from the first rising edge after spi_cs_n
falls:

.. list-table:: Frame bits
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - R/W, 1 for a write
   * - 1 to 15
     - word address, most significant bit first
   * - 16 to 23
     - turnaround, MOSI ignored, MISO low
   * - 24 to 55
     - data, most significant bit first (MOSI for a write, MISO for a read)

The bit counter, the 16-bit header register, the 32-bit data shift register, the MISO register
and the per-frame flags are cleared while spi_cs_n is high. The request
toggle, the held address, data and direction, and the acknowledge synchronizer are cleared by
rst_n alone, so the end of a frame never looks like a new request to the core.

A read request toggles ``req_toggle`` on the rising edge of bit 15, with the address held in
``req_addr``. A write request toggles on the rising edge of bit 55, with the address and all 32
data bits held. A frame that ends before bit 55 makes no write. Bits after bit 55 are ignored.

The register file answers by setting ``ack_toggle`` equal to the request toggle, with the read
data held in ``ack_rdata``. The acknowledge passes a two-flop ``synchronizer`` on spi_clk. On the
rising edge of bit 23 the data shift register is loaded with ``ack_rdata`` if the synchronized
acknowledge matches the request, and with zero otherwise. From the falling edge after bit 23 on,
MISO carries the shift register's top bit, and the register shifts on every rising edge of the
data bits.

For the data to be loaded at bit 23, the acknowledge must be captured by the first synchronizer
stage at the rising edge of bit 21. The core therefore has 6 spi_clk periods from the request
toggle (bit 15) to its acknowledge, which is 600 ns or 81 core_clk cycles at 10 MHz. The register
file takes 5 core_clk cycles from the toggle to the acknowledge of a register read, counted
from the first core_clk edge after the toggle (two synchronizer stages, then detect, decode and
access). A memory window read adds the cycles from its request to its unit's acknowledge, which
must be at most 70 so that the answer is captured at bit 21 with margin for setup. The
canceller and reference averager sections give the acknowledge times of their windows.

If the answer is late, the read returns 0x00000000 and the synchronized acknowledge catches up
during the next frame, so the handshake stays in step. This cannot happen at 10 MHz within the
acknowledge times above. The concurrent assertion ``late_answer`` in ``spi_port`` fails when it
does.

Armed flag
""""""""""

A frame that is under way when rst_n is released would otherwise be decoded from the middle, as
a new frame whose first bit is whatever bit follows the release, and could write a wrong
register. The port therefore drops such a frame entirely.

``frame_clocked`` is set by every rising edge of spi_clk and cleared only while spi_cs_n and rst_n
are both high. It is not cleared by rst_n alone. On the first rising edge of a frame, ``armed``
is set if ``frame_clocked`` is still clear, that is, if spi_cs_n has been high since rst_n was
released. ``armed`` is cleared by rst_n and by spi_cs_n high. With ``armed`` clear, the frame makes
no request and MISO stays low. A frame that begins while rst_n is low, with spi_clk edges before
the release, is dropped in the same way. The next frame after spi_cs_n has been high is accepted.

Scan
""""

In test mode the tester must hold spi_cs_n low and rst_n high, because spi_cs_n clears the frame
registers asynchronously. The MISO register is clocked on the falling edge and is placed first
in its chain.

Register file
^^^^^^^^^^^^^

``register_file`` runs on core_clk with core_rst_n. It synchronizes ``spi_req_toggle`` with a
``synchronizer`` and serves one request at a time in four states:

.. list-table:: Request sequence
   :header-rows: 1

   * - State
     - Action
   * - IDLE
     - a synchronized toggle that differs from ``spi_ack_toggle`` is a new request; the direction,
       address and data are copied from the SPI port's held fields
   * - DECODE
     - the address is decoded into the register block and the four memory windows
   * - ACCESS
     - a register is read or written; a window request is raised; a request that needs no unit
       (an unmapped address, a write to a read-only window, a window of a unit in reset) is
       answered with zero
   * - WAIT_ACK
     - the window request is held until its acknowledge, whose data is taken in the same cycle

The SPI port holds the request fields from the toggle until the next frame's request, at least
16 spi_clk periods later, so they are stable when copied. The answer sets ``spi_ack_toggle`` to
the copied toggle value and ``spi_ack_rdata`` to the read data in the same cycle. Both are held
until the next answer. A toggle that arrives while an access is in progress is served when the
access ends, because the compare is of levels and not of edges.

Memory windows use the common handshake: the register file holds ``req`` and the address and
data stable until the unit's one-cycle ``ack``, takes read data in the ack cycle, and drops
``req`` in the next cycle. While the soft pipeline reset is high and for one cycle after it,
which covers every cycle in which pipe_rst_n is low, no window request is raised and window
accesses are answered at once with zero.

The coefficient window is sized by the parameter ``TAPS`` (default 16, 2 x TAPS words). The ID
register reports it in its low byte.

Wrappers
^^^^^^^^

``synchronizer`` has two flops per bit with asynchronous reset. The first stage is named
``sync_stage1`` so that the scan stitching can keep chain ends off it. ``reset_synchronizer``
asserts its output with its input and releases it on the second clock edge after the input
rises, and passes the input straight through in test mode.

``async_fifo`` holds ``2**DEPTH_LOG2`` words of ``WIDTH`` bits in flops. The write and read
pointers are ``DEPTH_LOG2 + 1`` bits, kept in binary and Gray code, and each Gray pointer
crosses to the other side through a ``synchronizer``. The write side is full when the two Gray
pointers differ in exactly their top two bits. The read side is empty when they are equal, and
``rd_level`` is the synchronized write pointer minus the read pointer. ``rd_data`` is the word at
the read pointer, valid while ``rd_empty`` is low. Both flags are pessimistic: a write becomes
visible to the reader, and a read to the writer, two to three clock edges of the other side
later. A write with ``wr_full`` high and a read with ``rd_empty`` high are ignored. Each side is
reset by its own reset, and the two sides must be reset together.

``sram_256x32`` and ``sram_256x48`` instantiate the kit macros as the instance ``macro`` with
A_MEN = en, A_WEN = en and we, A_REN = en and not we, A_BM = wmask, A_DLY = 1 and every BIST input
tied to 0. A_DOUT goes straight into a capture register, so a read presented in cycle t gives
``rdata`` in cycle t + 2. The wrappers have no reset port, so the capture register is the one
register of the design without a reset.
