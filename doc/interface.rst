dragonet-gc interface
=====================

This document gives what is seen at the pads of dragonet-gc: the pins and their timing, the SPI
frame, the registers and memory windows, the interrupt, and the outcome wherever two requests
can meet on one address or resource. The data path itself is in the specification
(dragonet-gc specification).


Pads
----

There are 64 pads, sixteen on each side: 43 signal pads, six core supply pairs, four I/O supply
pairs and one extra I/O ground beside the video outputs. Inputs use sg13g2_IOPadIn and outputs
sg13g2_IOPadOut16mA. Each side is listed in the order of placement, west to east on the north
and south sides and north to south on the west and east sides.

.. list-table:: Pad list
   :header-rows: 1

   * - Side
     - Pads in order
   * - north
     - vdd_n0, vss_n0, iovdd_n, rst_n, irq, vdd_n1, vss_n1, spi_clk, spi_cs_n, vdd_n2, vss_n2,
       spi_mosi, spi_miso, iovss_n, vdd_n3, vss_n3
   * - east
     - iovdd_e, vout_hs, vout_vs, vout_field, vout_data[9], vout_data[8], vout_data[7],
       vout_data[6], vout_data[5], iovss_x, vout_data[4], vout_data[3], vout_data[2],
       vout_data[1], vout_data[0], iovss_e
   * - south
     - iovdd_s, scan_in[0], scan_in[1], scan_in[2], scan_in[3], vdd_s, core_clk, vss_s, scan_clk,
       test_mode, scan_en, scan_out[0], scan_out[1], scan_out[2], scan_out[3], iovss_s
   * - west
     - iovdd_w, adc_clamp, adc_data[9], adc_data[8], adc_data[7], adc_data[6], adc_data[5],
       vid_clk, adc_data[4], adc_data[3], adc_data[2], adc_data[1], adc_data[0], vdd_w, vss_w,
       iovss_w

The machine-readable pad list is ``flow/pads.tcl``, from which the ring is placed.

.. list-table:: Signal pins
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - adc_data[9:0]
     - in
     - vid_clk
     - ADC code, offset binary, sampled on the rising edge
   * - vid_clk
     - in
     -
     - 27 MHz video clock, shared with the ADC and the decoder
   * - adc_clamp
     - out
     - vid_clk
     - clamp pulse to the ADC, high during the back porch once locked
   * - vout_data[9:0]
     - out
     - vid_clk
     - output code, offset binary
   * - vout_hs, vout_vs, vout_field
     - out
     - vid_clk
     - horizontal sync, vertical sync and field flags, aligned with vout_data
   * - core_clk
     - in
     -
     - 135 MHz core clock
   * - rst_n
     - in
     - none
     - reset, low active, asynchronous
   * - spi_clk, spi_cs_n, spi_mosi
     - in
     - spi_clk
     - SPI slave, mode 0
   * - spi_miso
     - out
     - spi_clk
     - SPI data out, changes on the falling edge
   * - irq
     - out
     - none
     - interrupt, high active, level
   * - test_mode
     - in
     - none
     - test mode, low in functional mode: selects scan_clk at every clock multiplexer and rst_n
       at every reset multiplexer
   * - scan_en
     - in
     - scan_clk
     - scan enable, low in functional mode: high shifts the chains and opens every clock gate,
       low captures with each gate following its enable
   * - scan_clk
     - in
     -
     - scan clock, 20 MHz
   * - scan_in[3:0]
     - in
     - scan_clk
     - scan data into chains 0 to 3
   * - scan_out[3:0]
     - out
     - scan_clk
     - scan data out of chains 0 to 3 while test_mode is high, low while test_mode is low

Clock requirements
------------------

core_clk, vid_clk and spi_clk may come from independent oscillators, at any phase against each
other. The chip needs the following of them.

.. list-table:: Clocks at the pads
   :header-rows: 1

   * - Clock
     - Frequency
     - Other requirements
   * - core_clk
     - 135 MHz, plus or minus 100 ppm
     - within -2,000 and +2,000 ppm of five vid_clk periods; duty cycle 45 to 55%, jitter
       within 2% of the period. It may be held at either level for up to 15 cycles at a time,
       at least 40 vid_clk periods apart, a vid_clk stop counting by its length
   * - vid_clk
     - 27 MHz, plus or minus 100 ppm
     - duty cycle 45 to 55%, jitter within 2% of the period. It may stop at either level at any
       time and for any length, except as below
   * - spi_clk
     - any frequency up to 10 MHz plus 100 ppm, during a frame only
     - any phase against core_clk; each half period at least 45 ns
   * - scan_clk
     - 20 MHz, test mode only
     - low in functional mode

After a soft reset of the video interface or of the pipeline written alone (CONTROL bit 8 or 9),
core_clk must not be held and vid_clk must not stop until STATUS.output_started reads 1, since
the output then starts at the FIFO's start level and a stop before that start can change the
latency. A soft reset of the pipeline alone also sets IRQ_STATUS.output_error, because the
output FIFO runs dry while the pipeline restarts. A soft reset of the video interface, alone or
with the pipeline, does not set it. Writing both bits together allows stops at any time.

Within these limits no sample is lost and the pad-to-pad latency stays at 43 vid_clk cycles.
Latency counts vid_clk cycles from the rising edge that samples a code at adc_data to the rising
edge that loads into vout_data the output code centred on that sample (the filters' delay of 17
samples). When core_clk is slower than five vid_clk periods by more than the design's limit of
about 18,000 ppm, a hold can run the output FIFO dry: output_error is set, the output is 0 until
the FIFO has reached its start level again, and the output then goes on at a new latency (46 in
the bench). A reset of both the video interface and the pipeline (CONTROL bits 8 and 9 together)
sets the latency of 43 again. The derivation is in the specification (Clock stops, Frequency
tolerance).

.. include:: units/interface_registers.rst
