SPI frame
---------

The host reaches the registers through a mode 0 SPI slave on spi_clk, spi_cs_n, spi_mosi and
spi_miso. spi_clk idles low and runs at up to 10 MHz. MOSI is sampled on the rising edge and MISO
changes on the falling edge. A frame starts when spi_cs_n falls and carries one access of one
32-bit word, in 56 bits:

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Field
     - Driven by
   * - 0
     - R/W (1 write, 0 read)
     - host
   * - 1 to 15
     - word address [14:0], most significant bit first
     - host
   * - 16 to 23
     - turnaround (MISO low)
     - none
   * - 24 to 55
     - data [31:0], most significant bit first
     - host for a write, chip for a read

spi_cs_n must be high for at least one spi_clk period between frames. A write takes effect only
when all 56 bits have been received: a frame cut short by spi_cs_n writes nothing, and bits after
bit 55 are ignored. A read is performed once bit 15 has been received, and has no side effect on
any register. MISO is low outside the data bits of a read.

The chip answers a read within the turnaround at every spi_clk rate up to 10 MHz. A frame that is
under way when rst_n is released is ignored entirely, and so is every frame until spi_cs_n has
been high with rst_n high. The control section of the specification (dragonet-gc specification,
Control) gives the timing inside the port.


Registers
---------

Addresses are 15-bit word addresses. Writes to read-only registers, read-only windows and
unmapped addresses are ignored, and reads of unmapped addresses return 0. Bits not listed read as
0 and are ignored on write.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x000
     - ID
     - read-only
     - 0x44470110
   * - 0x001
     - CONTROL
     - read/write, commands
     - 0x00000042
   * - 0x002
     - STATUS
     - read-only
     - 0x00000000
   * - 0x003
     - IRQ_STATUS
     - write 1 to clear
     - 0x00000000
   * - 0x004
     - IRQ_ENABLE
     - read/write
     - 0x00000000
   * - 0x005
     - BURST_PHASOR
     - read/write
     - 0x00000700
   * - 0x006
     - NCO_FREQ
     - read/write
     - 0x21F07C1F
   * - 0x007
     - NCO_GAIN
     - read/write
     - 0x00001102
   * - 0x008
     - LMS_STEP
     - read/write
     - 0x00000606
   * - 0x009
     - WINDOW
     - read/write, clamped
     - 0x01F40009
   * - 0x00A
     - REF_LINE
     - read/write
     - 0x0000000F
   * - 0x00B
     - REF_POSITION
     - read/write
     - 0x00000000
   * - 0x00C
     - REF_AVERAGE
     - read/write, clamped
     - 0x000004A5
   * - 0x00D
     - SYNC
     - read/write
     - 0x00F00080
   * - 0x00E
     - SAT_COUNT
     - read-only, cleared by any write
     - 0x00000000
   * - 0x00F
     - SAT_LIMIT
     - read/write
     - 0x00000000
   * - 0x03F
     - SCRATCH
     - read/write
     - 0x00000000

.. list-table:: Register fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Function
   * - ID
     - 31:16, 15:8, 7:0
     - id
     - 0x4447, 0x01, 16
     - device code, revision, tap count (TAPS)
   * - CONTROL
     - 0
     - pal
     - 0
     - PAL timing and burst (1), NTSC (0)
   * - CONTROL
     - 1
     - cancel_enable
     - 1
     - canceller subtracts the taps
   * - CONTROL
     - 2
     - burst_lms_enable
     - 0
     - burst LMS updates the near taps
   * - CONTROL
     - 3
     - ref_lms_enable
     - 0
     - reference averaging and reference-line updates
   * - CONTROL
     - 4
     - freeze
     - 0
     - no LMS increment is applied
   * - CONTROL
     - 5
     - clear_taps
     - command
     - writing 1 sets every coefficient to zero at the next slot boundary
   * - CONTROL
     - 6
     - nco_enable
     - 1
     - carrier loop filter runs
   * - CONTROL
     - 8
     - soft_reset_video
     - command
     - writing 1 resets the video interface for 32 core_clk cycles
   * - CONTROL
     - 9
     - soft_reset_pipeline
     - command
     - writing 1 resets the processing pipeline for 32 core_clk cycles
   * - STATUS
     - 0
     - sync_locked
     - 0
     - sync separator locked to line and field timing
   * - STATUS
     - 1
     - nco_locked
     - 0
     - carrier loop locked
   * - STATUS
     - 2
     - output_started
     - 0
     - the output FIFO has started
   * - STATUS
     - 3
     - ref_aligned
     - 0
     - polarity sequence aligned to the received fields
   * - STATUS
     - 4
     - ref_busy
     - 0
     - averaging or reference update in progress
   * - STATUS
     - 12:8
     - avg_field_count
     - 0
     - fields averaged so far
   * - IRQ_STATUS
     - 0 to 4
     - saturation, lock_lost, input_overflow, output_error, ref_done
     - 0
     - events, see Interrupt
   * - IRQ_ENABLE
     - 4:0
     - enable
     - 0
     - one enable for each IRQ_STATUS bit
   * - BURST_PHASOR
     - 15:0, 31:16
     - burst_i, burst_q
     - 1792, 0
     - programmed burst phasor P, two's complement, scale 2**15
   * - NCO_FREQ
     - 31:0
     - nco_freq
     - 0x21F07C1F
     - nominal phase step (NTSC at reset); writing CONTROL.pal does not change it
   * - NCO_GAIN
     - 4:0, 12:8
     - kp_shift, ki_shift
     - 2, 17
     - carrier loop filter shifts (front end section, Carrier loop)
   * - LMS_STEP
     - 4:0, 12:8
     - mu_burst, mu_ref
     - 6, 6
     - burst LMS step shift; mu_ref is stored and read back but has no effect
   * - WINDOW
     - 9:0, 25:16
     - win_a, win_b
     - 9, 500
     - first delay of each window, clamped into 9 to ``1017 - (TAPS - 8) / 2`` (1,013) when
       written
   * - REF_LINE
     - 9:0
     - ref_line
     - 15
     - line that carries the reference signal
   * - REF_POSITION
     - 9:0, 26:16
     - ref_w, ref_s
     - 0, 0
     - waveform position W and capture start S, in decimated samples
   * - REF_AVERAGE
     - 7:0
     - ref_polarity
     - 0xA5
     - polarity of fields 0 to 7 of the sequence, bit i for field i, 1 positive
   * - REF_AVERAGE
     - 10:8
     - avg_fields_log2
     - 4
     - averaged fields as a power of two; values above 4 are stored as 4
   * - SYNC
     - 9:0
     - sync_threshold
     - 128
     - sync slicer level in ADC codes
   * - SYNC
     - 25:16
     - blank_level
     - 240
     - blanking code set by the ADC clamp, removed by the mixer and restored at the output
   * - SAT_COUNT
     - 15:0
     - sat_count
     - 0
     - saturated canceller outputs, stops at 65535
   * - SAT_LIMIT
     - 15:0
     - sat_limit
     - 0
     - IRQ_STATUS.saturation is set when SAT_COUNT reaches this value
   * - SCRATCH
     - 31:0
     - scratch
     - 0
     - no function

The reset polarity sequence 0xA5 is + - + - - + - + for fields 0 to 7. Command bits read as 0.
Each write with a command bit set starts its command once, and a soft reset that is already
running restarts its count of 32 cycles. The configuration bits in a CONTROL write that starts a
command are written as well.

The window starts are clamped independently. A value below 9 is stored as 9, and a value above
``1017 - (TAPS - 8) / 2`` is stored as that limit (1,013 at TAPS = 16), so the last tap of a
window reaches delay 1,016.


Memory windows
--------------

.. list-table:: Memory windows
   :header-rows: 1

   * - Addresses
     - Contents
     - Access
     - Word
   * - 0x100 to 0x11F
     - coefficients, address 0x100 + 2k + part (part 0 I, 1 Q) for tap k
     - read/write
     - 24-bit coefficient C_k in bits 23:0, sign-extended to 32 bits on read
   * - 0x800 to 0x9FF
     - stored waveform, sample m at 0x800 + m
     - read/write
     - q[11:0] in bits 27:16, i[11:0] in bits 11:0; read sign-extends each into 31:16 and
       15:0
   * - 0x1000 to 0x13FF
     - averaged reference, 0x1000 + 2m + part for capture sample m; the solve's error once a
       solve has started
     - read-only
     - 24-bit sum, or the 18-bit error sign-extended to 24 bits, sign-extended to 32 bits
   * - 0x2000 to 0x23FF
     - canceller output history, memory location n at 0x2000 + n
     - read-only
     - q[15:0] in bits 31:16, i[15:0] in bits 15:0

The coefficient window holds 2 x TAPS words. At TAPS = 16 it ends at 0x11F, and the addresses
after it up to 0x1FF are unmapped. History location n holds y[j] for the latest sample j with
j mod 1024 = n that has been written, and y[j] is written when sample j + 1 starts.


Interrupt
---------

irq is high while any IRQ_STATUS bit is set together with its IRQ_ENABLE bit. It is registered,
so it follows a change of either register one core_clk cycle later.

.. list-table:: Interrupt events
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - a saturation event brings SAT_COUNT to SAT_LIMIT (never with SAT_LIMIT = 0)
   * - 1
     - the sync separator lost lock
   * - 2
     - the input FIFO overflowed
   * - 3
     - the video output reported an error (event_output_error, see the back end section)
   * - 4
     - the solve of an averaged round ended: the last step (tap ``TAPS - 1`` in the eighth pass)
       was taken, about 136 lines after the average was complete

A status bit is set by its event and cleared by writing 1 to it. Writing SAT_LIMIT to a value
that SAT_COUNT has already passed sets nothing until SAT_COUNT is cleared and counts up to it.


Meeting requests
----------------

Only one SPI access is in progress at a time. The table gives the outcome wherever an SPI access
and the chip's own activity can meet on one register, memory or reset.

.. list-table:: Outcomes
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - event and a write of 1 to its IRQ_STATUS bit in the same cycle
     - the bit stays set
   * - saturation event and a write to SAT_COUNT in the same cycle
     - SAT_COUNT becomes 1, and the limit is checked against 1
   * - SPI coefficient write and an LMS increment to the same tap at one slot boundary
     - the SPI value is taken and the increment is dropped
   * - clear_taps and an LMS increment at one slot boundary
     - every tap is zero and the increment is dropped
   * - SPI coefficient write or clear_taps while a sample is processed
     - takes effect at the next slot boundary, never within a slot
   * - SPI coefficient read while the LMS engine updates taps
     - returns the coefficient as it is in the cycle of the acknowledge, before or after a
       boundary's increment
   * - SPI waveform write or read while the LMS engine reads the waveform
     - the SPI access waits for an idle cycle of the memory, at most 17 core_clk cycles; a
       write between two steps of a solve is used by every later step, one during a step can
       mix old and new samples in that step, and the waveform energy of the solve is not
       recomputed until its next round
   * - SPI read of the averaged reference during averaging
     - returns the partial sum held in the memory at the acknowledge
   * - SPI read of the averaged reference during a solve
     - returns the average until the first window close after the average is complete, and
       the solve's error from then on; during the init or an update sweep (the first 2,515
       core_clk cycles after a window close) a word can be read before or after its update
   * - SPI coefficient write or clear_taps during a solve
     - the tap takes the SPI value, and the solve's later steps are added to it
   * - CONTROL write that clears burst_lms_enable or ref_lms_enable, against a take of an
       offer of its kind
     - the offer leaves the update bus in the first core_clk cycle in which the register reads
       0; a take from that cycle on applies nothing, and a last take of a solve then sets
       neither ref_done nor the averager's consumed flag; a take in an earlier cycle stands;
       clearing the other enable leaves the offer standing
   * - soft pipeline reset, loss of sync or carrier lock, or ref_lms_enable cleared during a
       solve
     - the reset and ref_lms_enable drop the solve without setting ref_done, and the taps keep
       the steps already taken; a loss of lock leaves the solve running
   * - SPI read of the history while the canceller reads or writes the same bank
     - the read waits for a free cycle of the bank and returns the sample that location ``n``
       holds in that cycle. The cycle lies between the rising spi_clk edge of bit 15 and that of
       bit 24, so the read returns the sample last written to ``n`` before bit 15, or one written
       to ``n`` between bit 15 and bit 24 (the order is free). A location not written since the
       last pipeline reset returns an undefined word
   * - SPI access during the soft pipeline reset
     - registers are read and written as usual; a window read returns 0 and a window write is
       dropped at once, without reaching the unit
   * - SPI access during the soft video reset
     - no effect on the access; the video interface has no window
   * - rst_n asserted during a frame
     - the frame is dropped; a write in it is not performed, and every register takes its reset
       value
   * - rst_n released during a frame
     - the rest of the frame is ignored, including bits that form a complete frame
   * - spi_cs_n high before bit 55 of a write
     - nothing is written
   * - two writes of the same soft reset bit within 32 cycles
     - the reset ends 32 cycles after the second write
   * - CONTROL.pal written
     - NCO_FREQ is unchanged; the host writes the PAL value itself

Reads have no side effects, so a read frame that is cut short after bit 15 leaves every register
as it was. A window of a pipeline unit answers nothing while that unit is in reset: the register
file raises no request to it from the cycle the soft reset starts until the first cycle after
pipe_rst_n is released. A window request never waits for the soft reset, because the write
that starts it is the access in progress and the next SPI request comes at least 16 spi_clk
periods later.
