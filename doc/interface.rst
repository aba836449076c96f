Jabuticaba EPU interface
========================

This is what is seen at the pins and in the registers of epu_chip. The
processing behind it is in the specification (``specification.rst``).

Pins
----

========================  ====  ========  ==================================================
Pin                       Dir   Side      Function
========================  ====  ========  ==================================================
core_clk                  in    south     core clock, 100 MHz (20 MHz in scan shift)
rst_n                     in    south     chip reset, active low, asynchronous
test_mode                 in    south     1 selects scan test; 0 in the application
scan_en                   in    south     scan shift enable
scan_in[3:0]              in    south     scan chain inputs
scan_out[3:0]             out   south     scan chain outputs (0 in the RTL). Outside test
                                          mode, the second stage of a reset synchroniser
                                          after stitching (integration notes)
adc_clk                   in    west      ADC sample clock, 20 MHz. It may stop between
                                          chirps once it has given one rising edge after
                                          the edge that takes sample 4095
adc_data[15:0]            in    west      ADC sample, two's complement, on adc_clk
chirp_trig                in    north     chirp start, on adc_clk
ring_clk                  in    north     register ring clock, 25 MHz. It may stop between
                                          frames, after the two cycles with ring_sel low
ring_sel                  in    north     ring frame select, on ring_clk
ring_in                   in    north     ring command and write data, on ring_clk
ring_out                  out   north     ring read data, on ring_clk
irq                       out   north     interrupt, active high
fault                     out   north     fault, active high
echo_clk                  out   east      forwarded stream clock, 50 MHz
echo_data[15:0]           out   east      echo curve word
echo_valid                out   east      echo_data holds a curve bin
========================  ====  ========  ==================================================

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. All outputs are
specified into 10 pF. Core supply enters at six VDD and six VSS pads, and the
I/O supply at IOVDD and IOVSS pads on every side.

Timing at the pins
~~~~~~~~~~~~~~~~~~

==========================  =========================================================
Signals                     Timing
==========================  =========================================================
adc_data, chirp_trig        input delay 2 ns min, 22 ns max, against adc_clk at its pin
ring_sel, ring_in           input delay 0 ns min, 18 ns max, against ring_clk
ring_out                    valid 12 ns after the rising ring_clk at the pins
echo_data, echo_valid       output delay 0 ns min, 9 ns max, against echo_clk at its pin
rst_n, irq, fault           asynchronous
all ports in scan shift     input 5 to 20 ns, output 20 ns, against core_clk at 50 ns
==========================  =========================================================

ADC port and chirp framing
--------------------------

adc_data and chirp_trig are sampled on the rising edge of adc_clk. When
chirp_trig is sampled high while the capture is idle, the sample taken at
the next rising edge is sample 0 of a chirp, and samples 1 to 4095 follow on
the 4,095 edges after it. A trigger sampled high in the cycle of sample 4095
starts the next chirp with no gap, so chirps can follow back to back and
sample 0 always lands on the same sample of the ramp. A trigger sampled high
in any other cycle of a chirp (samples 0 to 4094) is dropped, the chirp goes
on, and ``STATUS.TRIG_EARLY`` is set.

Every sample enters the 8-word sample FIFO with a start-of-chirp bit, which
reloads the accumulator's sample counter. A sample that finds the FIFO full
is lost and ``STATUS.FIFO_OVF`` is set. The FIFO does not fill in normal
operation, since the core drains one word every five core cycles at most.

The accumulator starts a measurement at a start-of-chirp word when
``CTRL.ENABLE`` is set. A chirp whose start-of-chirp word arrives with
ENABLE clear is discarded, and so is the measurement it interrupts.

CAP_RST and PROC_RST both hold the framing in reset, and it is released
through the ring handshake into core_clk and a two-flop synchroniser into
adc_clk. Counted from the rising ring_clk edge that samples the last bit of
the CTRL word clearing the bit (cycle 39 of its frame), the first rising
adc_clk edge that can take chirp_trig is the third after the fifth rising
core_clk edge. A trigger sampled at an earlier edge is ignored and sets no
status bit. On silicon each of the two synchronisers may take one more cycle
of its own clock, so the first edge can come up to one core_clk cycle and
one adc_clk cycle later. At the nominal clocks it lies 140 to 260 ns after
the ring_clk edge, and a host keeps chirp_trig low for 260 ns after it.
While the other soft reset is still set, the framing stays in reset, and
the count starts from the word that clears the last of the two.

Register ring
-------------

The ring is a serial port on ring_clk. ring_sel frames a transfer, ring_in
carries the header and write data, and ring_out returns read data. All bits
are sampled by the EPU on the rising edge of ring_clk, most significant bit
first; ring_out changes after the rising edge.

Cycles are counted from 0 at the first rising edge at which ring_sel is
high. A header of 8 bits takes cycles 0 to 7: bit 7 is 1 for a write and 0
for a read, bits 6:0 are the register address.

- Write: data word w takes cycles 8 + 32w to 39 + 32w. Each complete word is
  one write to the address. A burst of several words writes the same
  address each time, which with TABLE_DATA loads consecutive table words.
  A word takes effect in a register at the fourth rising core_clk edge after
  the ring_clk edge of its last bit, and in its table at the sixth, each one
  edge later on silicon, where the synchroniser may take one more cycle.
- Read: cycles 8 to 15 are a turnaround with ring_out low. Bit j (31 is
  first) of word w is driven after the rising edge of cycle 15 + 32w +
  (31 - j) and is sampled by the host at the next rising edge. Each word is
  one read of the address; a burst of TABLE_DATA reads consecutive words.
  A read takes effect once ring_sel is high at cycle 7, even if the frame
  ends before its data. In a TABLE_DATA read, TABLE_ADDR moves past word w
  once ring_sel is high at cycle 16 + 32w.
- A frame ends when ring_sel is sampled low. A write word that is not
  complete is discarded. ring_sel must stay low for at least 2 cycles
  between frames.

ring_out is low outside read data. While rst_n is low, ring_out is low and
no frame is taken. After rst_n rises, a frame is taken if its cycle 0 is at
or after the fourth rising ring_clk edge, or the fifth on silicon, where the
port's reset synchroniser may take one more cycle. A frame that begins
earlier, or is under way when rst_n rises, is ignored whole, and ring_out
stays low in it.

Register map
~~~~~~~~~~~~

======  ===========  =====  ===========================================================
Addr    Name         Acc    Contents
======  ===========  =====  ===========================================================
0x00    ID           R      0x4A455055
0x01    CTRL         RW     control bits, below; reset 0
0x02    SETUP        RW     [5:0] CHIRPS, N - 1; reset 0
0x03    THRESHOLD    RW     [15:0] candidate threshold on M; reset 0
0x04    PHASE_SCALE  RW     [15:0] bins per turn of phase, 1/65536; reset 0
0x05    ALPHA        RW     [15:0] position gain, 1/65536; reset 0
0x06    BETA         RW     [15:0] rate gain, 1/65536; reset 0
0x07    STATUS       R/W1C  status bits, below
0x08    TABLE_ADDR   RW     [11:10] table (0 WIN, 1 TWID, 2 MAP, 3 CURVE), [9:0] word
0x09    TABLE_DATA   RW     the table word at TABLE_ADDR; each access, a dropped one
                            too, increments TABLE_ADDR[9:0], wrapping within the table
0x10    RES_INFO     R      [15:0] measurement number, [16] ECHO, [17] SEEDED,
                            [28:24] block exponent E
0x11    RES_DIST     R      D, distance
0x12    RES_RATE     R      V, rate
0x13    RES_PEAK     R      [19:0] P, peak position
0x14    RES_LEVEL    R      [15:0] M of the chosen bin, [31:16] L of the chosen bin
0x15    RES_PHASE    R      [15:0] phi_c, [31:16] phase step dphi
0x16    RES_CYCLES   R      [15:0] core cycles from the last accumulated sample to the
                            record
======  ===========  =====  ===========================================================

Other addresses read as 0 and ignore writes. Registers are cleared by rst_n
only.

CTRL bits:

===  =========  ==========================================================
Bit  Name       Function
===  =========  ==========================================================
0    ENABLE     accept chirps and start measurements
1    PROC_RST   hold the processing logic in reset while set
2    CAP_RST    hold the capture logic in reset while set
3    MAP_EN     subtract the false-echo map
4    STREAM_EN  stream the echo curve after each result
5    LARGEST    select the largest echo (0: the first)
6    IRQ_EN     drive irq from STATUS.RESULT_READY
===  =========  ==========================================================

STATUS bits (writing 1 clears a sticky bit):

===  ============  ======  ===================================================
Bit  Name          Kind    Set by
===  ============  ======  ===================================================
0    RESULT_READY  sticky  a new result record; also cleared by reading RES_INFO
1    TRIG_EARLY    sticky  a chirp_trig during a chirp
2    FIFO_OVF      sticky  a sample lost at a full FIFO
3    TABLE_BUSY    sticky  a table access dropped during a pass, or a write to
                           CURVE, outside PROC_RST
4    RESET_DROP    sticky  a table access dropped during PROC_RST, CURVE included
8    PASS_BUSY     live    a pass is running, from the core_clk edge at which
                           MEAS_BUSY clears at a measurement's end to the edge
                           after the result record, a cycle before irq rises
9    MEAS_BUSY     live    a measurement is being accumulated, from 10 core_clk
                           cycles after the adc_clk edge that takes its first
                           sample (14 after a measurement back to back) to 14
                           after the edge that takes its last sample
===  ============  ======  ===================================================

The cycles from an adc_clk edge hold at the nominal clocks, and on silicon
the synchroniser of the sample FIFO may add one. PROC_RST clears both bits
and CAP_RST clears MEAS_BUSY at the core_clk edge after CTRL takes it.

irq is ``IRQ_EN and RESULT_READY``. fault is the OR of TRIG_EARLY,
FIFO_OVF, TABLE_BUSY and RESET_DROP.

Result record
~~~~~~~~~~~~~

The record holds the figures of one measurement. Reading RES_INFO copies
the whole record into a read buffer and clears RESULT_READY; RES_DIST to
RES_CYCLES then read from that buffer, so all words of one read-out belong
to one measurement even when a new record arrives between them. A host
reads RES_INFO first, then the words it needs. The measurement number counts
results from 0 after rst_n.

For a measurement with no echo, ECHO and SEEDED are 0, E is given, D and V
are the tracker's unchanged state, and RES_PEAK, RES_LEVEL and RES_PHASE
are 0.

Table access
~~~~~~~~~~~~

A table is loaded by writing TABLE_ADDR and then a burst of words to
TABLE_DATA. WIN, TWID and MAP take writes only while no pass runs; a write
or read of them during a pass is dropped and sets TABLE_BUSY, and a read then
returns 0. CURVE can be read at any time outside PROC_RST; a write to it is
dropped and sets TABLE_BUSY. During PROC_RST every table access, CURVE
included, is dropped, a read returns 0, and RESET_DROP is set but not
TABLE_BUSY.

Echo stream
-----------

When STREAM_EN is set, each result record is followed by the echo curve on
echo_data: 2,048 words M[0] to M[2047] in order, one on each cycle of
echo_clk, with echo_valid high for exactly those 2,048 cycles. echo_data
and echo_valid change 5 ns after each rising edge of echo_clk, and the host
captures them on the rising edge. echo_valid first rises 7 or 8 core_clk
cycles after the result record, 5 or 6 after irq. echo_clk runs
continuously once rst_n has been released; it is held low while the chip
is in reset. STREAM_EN is read at each record, and clearing it does not stop
a stream that has begun. A stream that is still running when the next one
would start is not interrupted; the next record then has no stream.

Requests that meet
------------------

================================  ========================================================
Case                              Outcome
================================  ========================================================
table write during a pass         dropped, TABLE_BUSY set
CURVE read during its rewrite     old or new word; the order is free
PROC_RST during the split step    CURVE keeps the words rewritten so far and the old
                                  words after them
CURVE read during the stream      both are served; the stream has priority over the ring
Load against the next chirp       the accumulator waits for Load's first read
chirp_trig during a chirp         dropped, TRIG_EARLY set, the chirp goes on
FIFO full                         sample lost, FIFO_OVF set
setup write during a pass         used from the next measurement that starts after it
new record during a read-out      the read buffer keeps the old record until RES_INFO
                                  is read again
table access during PROC_RST      dropped, CURVE included, RESET_DROP set and
                                  TABLE_BUSY not
================================  ========================================================
