Integration notes
=================

These notes are for the team that puts the EPU on the gauge's board and
writes its host firmware. The pins and registers are specified in
``interface.rst``.

Board
-----

- Core supply 1.2 V on the six VDD and six VSS pads, I/O supply on the IOVDD
  and IOVSS pads of every side. All supply pads must be bonded.
- core_clk, 100 MHz, enters at the south-west corner pad. adc_clk (20 MHz)
  comes with the ADC data on the west side, ring_clk (25 MHz) with the ring
  on the north side. The three clocks need no relation to each other.
- Every output is specified into 10 pF.
- echo_clk is forwarded with echo_data and echo_valid. The host captures on
  the rising edge of echo_clk, which falls 15 ns into each 20 ns data window.
- test_mode and scan_en must be tied low in the application. scan_in may be
  left to a pull-down.

Start-up
--------

1. Hold rst_n low for at least 200 ns with core_clk, adc_clk and ring_clk
   running, then release it.
2. Load WIN and TWID, and MAP if the map is used: write TABLE_ADDR with the
   table and word 0, then one burst of 1,024 words to TABLE_DATA. A table
   takes about 1.3 ms at 25 MHz. The tables must be loaded again after every
   rst_n, because rst_n can assert while a macro is being accessed.
3. Write SETUP, THRESHOLD, PHASE_SCALE, ALPHA and BETA.
4. Set CTRL.ENABLE with the wanted MAP_EN, STREAM_EN, LARGEST and IRQ_EN.
5. Start the chirps. Each chirp_trig starts 4,096 samples; the trigger for
   the next chirp may come in the cycle of the last sample.

Each result raises irq when IRQ_EN is set. The host reads RES_INFO first,
which also clears RESULT_READY, and then the other record words it needs.

Table contents
--------------

- WIN holds the first half of a symmetric window, w[0] to w[2047], two
  16-bit coefficients a word (w[2k] in the low half).
- TWID holds C[m] and S[m] for m = 0 to 1023 as the specification gives
  them. They are fixed by the FFT and do not depend on the gauge.
- MAP holds the false-echo map in curve units, two bins a word. A map is
  recorded by reading CURVE of an empty tank, with the same window and any
  chirp count, because the curve is of the average.

Changing the setup
------------------

Setup writes take effect from the next measurement that starts after them,
so they can be written at any time. Table writes are taken only while no pass
runs: clear ENABLE, wait until STATUS.PASS_BUSY is clear, load, and set
ENABLE again.

Faults
------

fault is the OR of the sticky fault bits in STATUS (TRIG_EARLY, FIFO_OVF,
TABLE_BUSY and RESET_DROP). Writing 1 to a bit clears it. A fault does not
stop the measurements.
