=====================================
Stereo chip interface specification
=====================================

The chip has four ports: the link port from the camera FPGA on the west edge, the host port to the
host processor on the east edge, and the SPI target and the JTAG TAP on the north edge. The clock,
reset and test pins are on the south edge. This document gives everything that is seen at the pins
and in the registers. The design behind it, and the derivation of the timing figures, are in the
specification.


Pins
====

Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and ``jtag_tdo`` the tri-state
``sg13g2_IOPadTriOut16mA``. Every output drives the specification's board load of 5 pF.

.. list-table:: Pins
   :header-rows: 1
   :widths: 18 6 7 7 32 30

   * - Pin
     - Pads
     - Side
     - Dir
     - Function
     - Test-mode use
   * - ``link_clk``
     - 1
     - west
     - in
     - link clock from the FPGA, 100 MHz
     - link-domain clock in ``shift`` and ``loc``
   * - ``link_data[7:0]``
     - 8
     - west
     - in
     - low byte of a beat
     - scan input of chains 0 to 7
   * - ``link_data[15:8]``
     - 8
     - west
     - in
     - high byte of a beat
     - held
   * - ``link_valid``
     - 1
     - west
     - in
     - beat valid
     - held
   * - ``link_first``
     - 1
     - west
     - in
     - upper beat of a record
     - held
   * - ``link_hold``
     - 1
     - west
     - out
     - asks the FPGA to pause, asynchronous
     - masked
   * - ``host_clk``
     - 1
     - east
     - out
     - ``link_clk`` forwarded to the host
     - masked
   * - ``host_data[7:0]``
     - 8
     - east
     - out
     - low byte of a word
     - scan output of chains 0 to 7
   * - ``host_data[15:8]``
     - 8
     - east
     - out
     - high byte of a word
     - masked
   * - ``host_valid``
     - 1
     - east
     - out
     - word valid
     - masked
   * - ``host_last``
     - 1
     - east
     - out
     - fourth word of a point
     - masked
   * - ``host_ready``
     - 1
     - east
     - in
     - host takes the word
     - held
   * - ``spi_sclk``
     - 1
     - north
     - in
     - SPI clock, asynchronous
     - held low
   * - ``spi_cs_n``
     - 1
     - north
     - in
     - SPI select, asynchronous
     - held high
   * - ``spi_mosi``
     - 1
     - north
     - in
     - SPI data in, asynchronous
     - held
   * - ``spi_miso``
     - 1
     - north
     - out
     - SPI data out
     - masked
   * - ``jtag_tck``
     - 1
     - north
     - in
     - TAP clock, up to 20 MHz
     - runs BIST in ``bist``
   * - ``jtag_tms``
     - 1
     - north
     - in
     - TAP mode select
     - runs BIST in ``bist``
   * - ``jtag_tdi``
     - 1
     - north
     - in
     - TAP data in
     - runs BIST in ``bist``
   * - ``jtag_tdo``
     - 1
     - north
     - out
     - TAP data out, tri-state
     - runs BIST in ``bist``
   * - ``jtag_trst_n``
     - 1
     - north
     - in
     - TAP reset, active low, asynchronous
     - held low in ``shift`` and ``loc``, since the TAP is not scanned
   * - ``irq``
     - 1
     - north
     - out
     - interrupt, active high, asynchronous
     - masked
   * - ``core_clk``
     - 1
     - south
     - in
     - core clock, 133 MHz
     - core-domain clock in ``shift`` and ``loc``
   * - ``rst_n``
     - 1
     - south
     - in
     - chip reset, active low, asynchronous
     - drives the asynchronous resets directly, held high during shift and capture
   * - ``scan_en``
     - 1
     - south
     - in
     - scan enable, low in function
     - high while shifting
   * - ``test_mode``
     - 1
     - south
     - in
     - low in function and BIST
     - high in ``shift`` and ``loc``
   * - VDD, VSS, IOVDD, IOVSS
     - 4
     - west
     - supply
     - core and I/O supply
     -
   * - VDD, VSS, IOVDD, IOVSS
     - 4
     - east
     - supply
     - core and I/O supply
     -
   * - VDD, VSS, IOVDD, IOVSS
     - 4
     - north
     - supply
     - core and I/O supply
     -
   * - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 6
     - south
     - supply
     - core and I/O supply
     -

The ring holds 54 signal pads and 18 supply pads, 72 in all: 24 on the west, 24 on the east, 14 on
the north and 10 on the south edge. The supply pads use ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

Port timing
-----------

Every budget is a delay within one period of the launching edge, taken at the pins against the
clock at its pin. An input budget is the latest time after the edge at which the input is valid,
and an input must then hold until the next launching edge. An output budget is the time before the
receiver's strobe at which the output must be valid, and an output never changes before the
launching edge.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 30 12 12

   * - Pins
     - Modes
     - Clock and edge
     - In, ns
     - Out, ns
   * - ``link_data``, ``link_valid``, ``link_first``
     - ``func``, ``bist``, ``loc``
     - ``link_clk`` rising
     - 4.5
     -
   * - ``host_data``, ``host_valid``, ``host_last``
     - ``func``, ``bist``, ``loc``
     - ``host_clk`` rising
     -
     - 4.5
   * - ``host_ready``
     - ``func``, ``bist``
     - ``host_clk`` rising
     - 4.5
     -
   * - ``jtag_tdi``, ``jtag_tms``
     - all
     - ``jtag_tck`` falling, sampled on the next rising edge
     - 20
     -
   * - ``jtag_tdo``
     - all
     - ``jtag_tck`` falling, strobe one TCK period later
     -
     - 22
   * - scan pins on ``link_data``, ``host_data``, ``scan_en``, ``test_mode``
     - ``shift``
     - ``core_clk`` and ``link_clk`` rising, 25 MHz
     - 16
     - 18
   * - ``spi_*``, ``rst_n``, ``jtag_trst_n``, ``link_hold``, ``irq``
     - all
     - asynchronous
     -
     -

In ``loc`` the tester holds ``host_ready`` and the other functional inputs still and masks the
functional outputs.

TDO is launched on the falling edge of TCK, as IEEE 1149.1 requires. Its 22 ns budget is taken
against the tester's strobe one TCK period after the falling edge that launches it, so TDO is valid
no later than 28 ns after that edge at 20 MHz and holds until the next falling edge. Read against a
strobe on the next rising edge, the same budget would leave 3 ns after the launch, and the TCK pad,
clock-to-output and the fastest output pad alone take 3.7 ns at the slow corner, so that reading
cannot be met. The chip's actual TDO delay is reported beside the ``jtag_tdo`` slack.


Link port
=========

Records
-------

A record is 32 bits, sent as two 16-bit beats on ``link_clk``, the upper half first.

.. list-table:: Link record
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - kind
     - 0 peak, 1 frame start, 2 end of frame, 3 reserved
   * - 29
     - camera
     - 0 left, 1 right
   * - 28:27
     - reserved
     - ignored
   * - 26:16
     - column
     - sensor column c, 0 to 1983
   * - 15:0
     - row
     - subpixel row r, unsigned 12.4 fixed point (0 to 3967.9375)

In a frame-start or end-of-frame record only the kind is read, and the FPGA sends the other bits
as 0. A record of kind 3 is dropped and sets STATUS.FRAMING_ERROR.

Beats
-----

The link samples ``link_data``, ``link_valid`` and ``link_first`` on every rising edge of
``link_clk``. A cycle with ``link_valid`` low carries no beat. A beat with ``link_first`` high
carries bits 31:16 and starts a record. The next beat with ``link_first`` low carries bits 15:0 and
completes the record. Cycles without a beat may come between the two beats and between records.

* A second upper beat before the lower one replaces the incomplete record. The incomplete record is
  dropped and STATUS.FRAMING_ERROR is set.
* A lower beat with no upper beat pending is dropped and STATUS.FRAMING_ERROR is set.

Order
-----

The FPGA sends columns interleaved across the cameras: every record of sensor column c, from both
cameras, comes before any record of column c + 1. Within a column the cameras and rows may come in
any order. A frame is an optional frame-start record, the peak records in non-decreasing column
order, and an end-of-frame record.

* The first record after reset, or after a frame has ended, opens a frame.
* A record of a later column closes the earlier columns for both cameras, so a camera with no peak
  in a column stalls nothing.
* An end-of-frame record closes the last columns, and every peak of the frame is then matched. An
  end-of-frame record with no frame open has no effect.
* A frame-start record while a frame is open ends that frame, and the new frame opens once the old
  one has drained.
* A peak whose column is lower than the current column of its frame is dropped and counted in
  DROP_RANGE.

Flow control
------------

``link_hold`` is high while any of these holds:

* the link FIFO holds 8 or more of its 16 records,
* either side of either FIFO is in reset (section Resets),
* CONTROL.RUN is 0.

``link_hold`` is driven from a ``link_clk`` register and is asynchronous to the FPGA, which
synchronizes it. After ``link_hold`` rises, the FPGA may send at most 12 more beats with
``link_valid`` high (6 records), counted from the first rising edge of ``link_clk`` at which
``link_hold`` is high at the pin, the beat sampled at that edge not included. An FPGA that stops
within 12 ``link_clk`` cycles of that edge meets this at any data rate. A record that finds the FIFO
full is dropped and sets STATUS.LINK_OVERFLOW. The FPGA may send again from the first rising edge at
which ``link_hold`` is low at the pin. While CONTROL.RUN is 0 the chip takes no record from the
FIFO, and records already in it wait.


Host port
=========

Points
------

Each point is four 16-bit words, sent in this order. ``host_last`` is high with the fourth word.

.. list-table:: Point words
   :header-rows: 1
   :widths: 12 20 68

   * - Word
     - Field
     - Format
   * - w0
     - X
     - signed 16-bit
   * - w1
     - Y
     - signed 16-bit
   * - w2
     - Z
     - unsigned 16-bit, 65535 for a disparity at or below 0
   * - w3
     - bin
     - {5'b0, left bin e[10:0]}

Points leave in match order: windows in ascending bin order, and within a window the left peaks in
ascending v. The arithmetic is in the specification, section Arithmetic.

Handshake
---------

``host_clk`` is ``link_clk`` forwarded at the east pads, and the host times its inputs and outputs
against it. A word is taken on a rising edge of ``host_clk`` at which ``host_valid`` and
``host_ready`` are both high. While ``host_valid`` is high and the word has not been taken,
``host_valid`` stays high and ``host_data`` and ``host_last`` stay unchanged, except at a reset.
``host_valid`` may stay high across consecutive words, so a word can be taken on every edge. The
host may change ``host_ready`` on any edge, within its budget. A point is never split except by a
reset, after which the next word sent is w0 of a whole point.


SPI target
==========

The target uses SPI mode 0 (clock idle low, data sampled on the rising edge), most significant bit
first. Its pins are sampled on ``core_clk`` through synchronizers. It is the only target on the
bus, so ``spi_miso`` is driven at all times and is 0 from the third rising edge of ``core_clk``
after ``spi_cs_n`` rises until ``spi_cs_n`` falls.

Transactions
------------

A transaction starts with ``spi_cs_n`` falling and ends with it rising, which also resets the
target's state.

* Write: the command byte 0x02, a 16-bit word address, then 32-bit data words. Each word is written
  when its 32nd bit arrives, and the address then increments. A write acts on the fourth rising
  edge of ``core_clk`` after its 32nd rising ``spi_sclk``. An incomplete word is discarded.
* Read: the command byte 0x03, a 16-bit word address, 8 dummy clocks, then 32-bit data words on
  ``spi_miso``, the address incrementing after each. The value of a word is taken between the last
  address bit (for the first word) or the first bit of the previous word, and the word's own first
  bit. Reads have no side effect.
* Any other command byte: the rest of the transaction is ignored and ``spi_miso`` stays 0.

Timing
------

.. list-table:: SPI timing at the pins
   :header-rows: 1
   :widths: 60 40

   * - Parameter
     - Value
   * - ``spi_sclk`` period
     - at least 8 ``core_clk`` periods (60.2 ns)
   * - ``spi_sclk`` high time and low time
     - at least 4 ``core_clk`` periods each
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk``
     - at least 4 ``core_clk`` periods
   * - Last falling ``spi_sclk`` to ``spi_cs_n`` rising
     - at least 4 ``core_clk`` periods
   * - ``spi_cs_n`` high between transactions
     - at least 4 ``core_clk`` periods
   * - ``spi_mosi`` stable around each rising ``spi_sclk``
     - from 2 ``core_clk`` periods before to 2 after
   * - ``spi_miso`` change after a rising ``spi_sclk``
     - on a ``core_clk`` edge 2 to 4 periods later, plus the pads

``spi_miso`` carries bit k from just after rising edge k - 1 until just after rising edge k, where
the host samples it. At the fastest ``spi_sclk`` it is valid at least 25 ns before the host's
sampling edge and holds at least 15 ns after it. A host that changes ``spi_mosi`` on the falling
edge meets its timing at any allowed rate.


Registers
=========

Addresses are 16-bit word addresses and data are 32 bits. Unused bits read 0. Writes to read-only
fields and to unmapped addresses are ignored, and unmapped addresses read 0. A signed 16-bit field
lies in bits 15:0, and bits 31:16 read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 17 17 15 13 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000 to 0x03FF
     - GRID_LEFT
     - RW, writes only while RUN is 0
     - none
     - node (i, j) at 32 j + i: u in 31:16, v in 15:0
   * - 0x0400 to 0x07FF
     - GRID_RIGHT
     - RW, writes only while RUN is 0
     - none
     - node (i, j) at 0x0400 + 32 j + i
   * - 0x1000 + 4 p
     - PLANE_A[p]
     - RW shadow
     - 0
     - signed 16, p = 0 to 15
   * - 0x1001 + 4 p
     - PLANE_B[p]
     - RW shadow
     - 0
     - signed 16
   * - 0x1002 + 4 p
     - PLANE_C[p]
     - RW shadow
     - 0
     - signed 16
   * - 0x1100
     - CONTROL
     - RW
     - 0
     - see CONTROL
   * - 0x1101
     - STATUS
     - RO, W1C
     - 0x00000003
     - see STATUS
   * - 0x1102
     - D
     - RW shadow
     - 14
     - 3:0, 0 to 14, a write of 15 stores 14
   * - 0x1103
     - DISP_MIN
     - RW shadow
     - 1
     - signed 16
   * - 0x1104
     - DISP_MAX
     - RW shadow
     - 0x7FFF
     - signed 16
   * - 0x1105
     - TOLERANCE
     - RW shadow
     - 8
     - unsigned 16
   * - 0x1106
     - PLANE_ENABLE
     - RW shadow
     - 0
     - 15:0, bit p enables plane p
   * - 0x1107
     - CX
     - RW shadow
     - 0
     - unsigned 16
   * - 0x1108
     - CY
     - RW shadow
     - 0
     - unsigned 16
   * - 0x1109
     - KZ
     - RW shadow
     - 0
     - unsigned 24 in 23:0
   * - 0x110A
     - SHIFT
     - RW shadow
     - 0
     - 3:0
   * - 0x110B
     - IRQ_ENABLE
     - RW
     - 0
     - bits 3 to 5 as STATUS, bit 8 DROP
   * - 0x1110
     - DROP_FULL
     - RO, write clears
     - 0
     - 16-bit count, saturating
   * - 0x1111
     - DROP_RANGE
     - RO, write clears
     - 0
     - 16-bit count, saturating
   * - 0x1112
     - LEFT_PEAKS
     - RO, write clears
     - 0
     - 32-bit count of left peaks filed, wrapping
   * - 0x1113
     - POINTS
     - RO, write clears
     - 0
     - 32-bit count of points written to the host FIFO, wrapping
   * - 0x11FF
     - CHIP_ID
     - RO
     - 0x5C310001
     - constant

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - RUN
     - 1 lets records flow. A write of 1 is refused, and RUN stays 0, while STATUS.CAL_INVALID is
       1 as it was before the write.
   * - 1
     - COMMIT
     - A write of 1 requests a commit. Reads 1 while the commit is pending. A write of 0 has no
       effect.
   * - 2
     - LINK_RESET
     - Holds the link domain in reset while 1.
   * - 3
     - CORE_RESET
     - Holds the core pipeline in reset while 1.
   * - 4
     - CAL_DONE
     - A write of 1 clears STATUS.CAL_INVALID, except while STATUS.BIST_BUSY is 1. Reads 0.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 24 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - CAL_INVALID
     - The grids and rings hold no valid calibration. Set by reset and when a BIST run starts,
       cleared by CONTROL.CAL_DONE.
   * - 1
     - PIPELINE_IDLE
     - No record is in the rectifier, no window is being loaded or matched, and the triangulator
       is empty. Bins filed in an open frame and not yet released do not count.
   * - 2
     - FRAME_OPEN
     - A frame is open, or has ended and its released windows are not all loaded yet.
   * - 3
     - LINK_OVERFLOW
     - Sticky. A record found the link FIFO full and was dropped.
   * - 4
     - GRID_WRITE_REFUSED
     - Sticky. A grid write was not performed.
   * - 5
     - FRAMING_ERROR
     - Sticky. A beat or record was dropped by the rules of section Link port.
   * - 6
     - BIST_BUSY
     - A BIST run is in progress.

The sticky bits 3 to 5 are cleared by writing 1 to them. An event in the cycle of the clearing
write leaves the bit set.

Calibration
-----------

The registers marked shadow are read and written over SPI. The working set used by the pipeline is
a copy of them, taken at a commit, and both are reset to the values in the map. A commit requested
through CONTROL.COMMIT is applied at the next window boundary, once the matcher and the
triangulator are empty. While the matcher has no window in progress, which includes RUN at 0 with
the pipeline idle, the commit applies within a few cycles. Software polls CONTROL.COMMIT until it
reads 0. The grids have no shadow and are written only while RUN is 0.

After reset the normal sequence is:

1. write both grids,
2. write the shadow registers and CONTROL.COMMIT, and poll until COMMIT reads 0,
3. write CONTROL.CAL_DONE,
4. write CONTROL.RUN = 1, which lowers ``link_hold``.

Calibration can change during traffic by step 2 alone. Every window, and every point of it, is
computed with one calibration set. D also sets when bins are released, so D is changed only
between frames.

Counters and interrupt
----------------------

A counter counts each event once, from either camera. A write of any value clears it, and an event
in the cycle of the clearing write is counted after the clear. DROP is 1 while DROP_FULL or
DROP_RANGE is not 0. ``irq`` is the registered OR of STATUS bits 3 to 5 and DROP, each masked by its
IRQ_ENABLE bit. It stays high until software clears its sources.


JTAG and memory BIST
====================

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register. TDI and TMS are
sampled on the rising edge of TCK, and TDO changes on the falling edge. TDO is driven only in
Shift-IR and Shift-DR and is high impedance otherwise. The instruction register and every data
register shift least significant bit first. Capture-IR loads 0b0101, a new instruction takes
effect on the falling edge of TCK in Update-IR, and Test-Logic-Reset selects IDCODE. The TAP is
reset by ``jtag_trst_n`` or by five TCK cycles with TMS high, and never by ``rst_n``.

Instructions
------------

.. list-table:: Instructions
   :header-rows: 1
   :widths: 10 16 8 30 36

   * - IR
     - Instruction
     - Bits
     - Capture-DR loads
     - Update-DR
   * - 0b0001
     - IDCODE
     - 32
     - 0x1051C001
     - no effect
   * - 0b1000
     - MBIST_START
     - 1
     - 0
     - a 1 requests a BIST run, a 0 has no effect
   * - 0b1001
     - MBIST_STATUS
     - 16
     - MBIST_STATUS
     - no effect
   * - 0b1010
     - MBIST_RESULT
     - 108
     - MBIST_RESULT, or 0 while done reads 0
     - no effect
   * - 0b1111
     - BYPASS
     - 1
     - 0
     - no effect
   * - every other code
     - BYPASS
     - 1
     - 0
     - no effect

Bits shifted into IDCODE, MBIST_STATUS and MBIST_RESULT are discarded.

.. list-table:: IDCODE
   :header-rows: 1
   :widths: 12 26 16 46

   * - Bits
     - Field
     - Value
     - Note
   * - 31:28
     - version
     - 0x1
     -
   * - 27:12
     - part number
     - 0x051C
     -
   * - 11:1
     - manufacturer identity
     - 0x000
     - placeholder, which chip integration must replace with its JEP106 code
   * - 0
     - fixed
     - 1
     - required by IEEE 1149.1

The manufacturer identity 0 is not an assigned code. Bits 11:8 take the number of continuation
codes of the integrator's JEP106 bank and bits 7:1 its code without the parity bit. The value is
the constant ``IDCODE_VALUE`` of ``jtag_tap``, and the testbenches compare IDCODE against the same
figure, so both change together.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Meaning
   * - 0
     - busy
     - A run is in progress.
   * - 1
     - done
     - The last run has finished and MBIST_RESULT is valid.
   * - 2
     - refused
     - The last request was refused and nothing ran.
   * - 3
     - all passed
     - done, and no macro failed.
   * - 15:4
     - fail
     - bit 4 + m is the fail flag of macro m while done is 1, else 0.

.. list-table:: MBIST_RESULT
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Meaning
   * - 9m + 7 to 9m
     - first failing address of macro m, 0 for a macro that passed
   * - 9m + 8
     - fail flag of macro m

A macro that fails first at address 0 reads fail 1 and address 0. Bit 0, the lowest address bit of
macro 0, is the first bit out on TDO.

.. list-table:: Macro numbers
   :header-rows: 1
   :widths: 10 30 60

   * - m
     - Instance in ``stereo_core``
     - Use
   * - 0 to 3
     - ``u_grid_left_0`` to ``u_grid_left_3``
     - left grid, banks 0 to 3
   * - 4 to 7
     - ``u_grid_right_0`` to ``u_grid_right_3``
     - right grid, banks 0 to 3
   * - 8
     - ``u_ring_left_even``
     - left ring, even bins
   * - 9
     - ``u_ring_left_odd``
     - left ring, odd bins
   * - 10
     - ``u_ring_right_even``
     - right ring, even bins
   * - 11
     - ``u_ring_right_odd``
     - right ring, odd bins

Runs
----

A request is taken only while CONTROL.RUN is 0 and STATUS.PIPELINE_IDLE is 1, that is while the
pipeline is stopped and ``link_hold`` is high. Otherwise refused is set, done is cleared, and
nothing runs. A request while busy is ignored, and so is an Update-DR that comes while the
previous request is still crossing into the core. A TAP reset never requests a run, and a run
continues through a TAP reset and is read as before.

The Update-DR that requests a run starts a handshake with the core, during which MBIST_STATUS and
MBIST_RESULT read all 0. TCK must keep running until busy, done or refused reads 1, which takes a
few TCK cycles.

A taken run sets STATUS.BIST_BUSY and STATUS.CAL_INVALID, clears every fail flag and first failing
address, holds off every functional access to the macros, and runs March C- on all twelve macros
in parallel at ``core_clk``::

    up(w0)  up(r0, w1)  up(r1, w0)  down(r0, w1)  down(r1, w0)  up(r0)

"up" runs addresses 0 to 255 and "down" 255 to 0. The data background is 0x55555555 for 0 and
0xAAAAAAAA for 1. A read that miscompares sets its macro's fail flag and, on the macro's first
miscompare of the run in March order, records the address. In a run, done rises 2,566 cycles of
``core_clk`` after busy (19.3 us at 133 MHz). Busy then falls, and the core pipeline, its bins and
both FIFOs are reset as by CONTROL.CORE_RESET. RUN is 0 and CAL_INVALID is 1, and the grids and
rings hold March data. The results stay readable until the next request reaches the core or
``rst_n`` falls.

Procedure
---------

The procedure runs in function, with ``test_mode`` and ``scan_en`` low and ``core_clk`` at
133 MHz. TCK runs freely at up to 20 MHz, and the TAP waits in Run-Test/Idle between the steps.
Every step over the TAP is one of two TMS sequences, from Run-Test/Idle back to Run-Test/Idle.

.. list-table:: TAP sequences
   :header-rows: 1
   :widths: 24 40 36

   * - Operation
     - TMS, one value per TCK cycle
     - States
   * - Load an instruction
     - 1 1 0 0, then four cycles 0 0 0 1 with the code on TDI, then 1 0
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR, Exit1-IR, Update-IR,
       Run-Test/Idle
   * - Scan a data register of n bits
     - 1 0 0, then n cycles 0 ... 0 1 with the data on TDI, then 1 0
     - Select-DR-Scan, Capture-DR, Shift-DR, Exit1-DR, Update-DR, Run-Test/Idle

In the shift cycles, bit k goes in on TDI and comes out on TDO in the k-th cycle, least
significant bit first. Each TDO bit is launched on the falling edge that begins its cycle and is
strobed one TCK period later (section Port timing). The four bits that come out during an
instruction load read 0b0101.

1. Over SPI, write CONTROL with RUN at 0. ``link_hold`` rises. Points of bins that are filed but
   not released are lost, so to keep a frame whole the FPGA sends its end-of-frame record first
   and the host takes the frame's last point before RUN is cleared.
2. Over SPI, read STATUS until PIPELINE_IDLE is 1.
3. Load MBIST_START (0b1000) and scan one bit of 1. The request is made in Update-DR.
4. Load MBIST_STATUS (0b1001) and scan 16 bits repeatedly. Each scan captures the status anew.
   While every bit reads 0 the request is still crossing. Stop when done is 1 and busy is 0, or
   when refused is 1. Refused means that step 1 or 2 was not complete, and the procedure starts
   again there. At 20 MHz a run spans about 19 scans of 21 TCK cycles.
5. Read all passed (bit 3) and the fail flags (bits 15:4) from the last scan.
6. Load MBIST_RESULT (0b1010) and scan 108 bits. Macro m's fail flag is bit 9m + 8 and its first
   failing address bits 9m + 7 to 9m. The fail flags equal those of step 5.
7. Over SPI, STATUS now reads CAL_INVALID 1 and BIST_BUSY 0, and a write of RUN = 1 is refused.
8. Reload both grids over SPI, GRID_LEFT and GRID_RIGHT in full. The plane coefficients, ranges
   and constants are registers that BIST does not touch, and they need no new commit.
9. Write CONTROL.CAL_DONE, then, in a separate write, CONTROL with RUN at 1. ``link_hold`` falls,
   the rings start empty, and the next record opens a new frame.

IEEE 1149.1 deviation
---------------------

The chip has no boundary-scan register, since board interconnect test is not required. EXTEST and
SAMPLE/PRELOAD are therefore not provided, and their codes select BYPASS.

Resets
======

``rst_n`` is asserted asynchronously and released through a synchronizer in each domain, within
three cycles of that domain's clock. Each reset acts alone as follows.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 30 20 18 18

   * - Reset
     - Clears
     - Keeps
     - Pins while held
     - After release
   * - ``rst_n``
     - Every domain but the TAP. Registers take their reset values, counters and sticky bits
       clear, the frame closes, both FIFOs empty, a BIST run stops.
     - TAP, SRAM contents (CAL_INVALID is set)
     - ``link_hold`` high, ``host_valid`` low, ``irq`` low, ``spi_miso`` 0, beats and SPI ignored
     - ``link_hold`` stays high until RUN is set. A stopped BIST run reads busy 0 and done 0.
   * - CONTROL.LINK_RESET
     - Link domain and both sides of both FIFOs. The record being assembled, the records in the
       link FIFO, the points in the host FIFO and the rest of a partly sent point are lost. The
       core ends the open frame as if on an end-of-frame record.
     - Registers, counters, the core pipeline with its bins and matches, grids, SPI, TAP, BIST
     - ``link_hold`` high, ``host_valid`` low, beats ignored
     - ``link_hold`` falls once both sides are released, if RUN is 1. The flushed frame's remaining
       points then leave in order.
   * - CONTROL.CORE_RESET
     - Core pipeline, its bins and the open frame, both sides of both FIFOs, the receiver's beat
       assembly and the transmitter.
     - Registers, shadow and working sets, counters, sticky bits, a pending commit, grids, SPI,
       TAP, BIST
     - ``link_hold`` high, ``host_valid`` low, beats ignored
     - The first record opens a new frame. A pending commit applies.
   * - ``jtag_trst_n``, or TMS high for 5 TCK
     - TAP state to Test-Logic-Reset, IR to IDCODE
     - Everything else. A BIST run continues and is read as before.
     - ``jtag_tdo`` high impedance
     - TMS is sampled on the next rising TCK

Every port accepts a transfer from the first cycle after the reset behind it ends. The FPGA may
send from the first rising edge at which ``link_hold`` is low. The SPI target takes a transaction
that starts after ``rst_n`` has risen, with ``spi_cs_n`` high when ``rst_n`` rises and the first
rising ``spi_sclk`` at least 6 ``core_clk`` periods after it. SPI runs normally during
LINK_RESET and CORE_RESET, which is how they are released. ``jtag_trst_n`` rises while TMS is high
or TCK is still.


Shared resources
================

Where two requests meet on one address or resource, the outcome is fixed as below.

.. list-table:: Conflicts
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - Ring macro port
     - bin writer's write and window loader's read in one cycle
     - The write wins and the read waits a cycle. A bin is read only after its release, when no
       more peaks can be filed into it, so the two never touch one bin.
   * - Ring slot
     - writer for bin e while bin e - 32 is not yet loaded
     - The writer stalls while e >= next_window + 32. Its record waits after closing the columns
       below its own, the link FIFO fills and ``link_hold`` rises. Nothing is dropped, and the
       stall clears as windows load.
   * - Grid bank
     - rectifier read and SPI grid access in one cycle
     - The rectifier wins and the SPI access waits a cycle. A grid write while RUN is 1 or during
       BIST is not performed and sets GRID_WRITE_REFUSED.
   * - Grid node
     - SPI write while RUN is 0 and a record taken before RUN fell
     - The order is free, and the record may use the old or the new node. Software waits for
       PIPELINE_IDLE before writing the grids.
   * - Macros
     - BIST request during traffic
     - Refused unless RUN is 0 and PIPELINE_IDLE is 1. Traffic is unaffected.
   * - Macros
     - SPI grid read during a BIST run
     - Performed, but the data are undefined because the collars drive the macros.
   * - Bin
     - seventeenth peak
     - Dropped and counted in DROP_FULL. The first 16 peaks are matched as usual.
   * - Host FIFO
     - point while full
     - The triangulator stalls, the matcher starts no left peak, the loader stops after its double
       buffer, the writers stall, and the link FIFO fills to ``link_hold``. Nothing is dropped.
   * - Link FIFO
     - record while full
     - Dropped, LINK_OVERFLOW set.
   * - Shadow registers
     - SPI write and the commit's copy in one cycle
     - The order is free. Software writes the next set only after COMMIT reads 0.
   * - CONTROL
     - RUN = 1 and CAL_DONE in one write
     - RUN is refused, because CAL_INVALID is judged as it was before the write.
   * - Counter
     - event and clearing write in one cycle
     - The event is counted after the clear.
   * - STATUS sticky bit
     - event and clearing write in one cycle
     - The bit stays set.
   * - Counters and STATUS sticky bits
     - event in the cycle of a write that sets CONTROL.CORE_RESET or LINK_RESET
     - The event is not counted or flagged.
   * - SPI target
     - transaction while ``rst_n`` is low
     - Ignored, ``spi_miso`` 0.
   * - Frame
     - frame-start record while a frame is open
     - The open frame ends, and the new one opens after the drain.
   * - TAP
     - MBIST_START while busy
     - Ignored.


Test
====

Scan
----

With ``test_mode`` high, chain k runs from ``link_data[k]`` to ``host_data[k]``, for k from 0 to 7.
The chain orders and lengths are handed over with the layout. During scan the tester holds
``rst_n`` high, ``jtag_trst_n`` low and ``spi_cs_n`` high.

* Shift: ``scan_en`` high, ``core_clk`` and ``link_clk`` at 25 MHz in phase.
* Before the last shift pulse: ``scan_en`` low after the second-to-last shift pulse, so that the
  last shift still sees it high.
* Launch and capture (``loc``): one pulse to launch, at least 7.518 ns after the last shift pulse,
  and one to capture 7.518 ns later, on ``core_clk`` alone or on ``link_clk`` alone. The other
  clock stays still.
* Unload: ``scan_en`` high after the capture pulse, within the 16 ns input budget before the first
  shift-out pulse, then shift at 25 MHz.

There are 89 clock gates. The 77 in the calibration registers gate the plane coefficients and the
16-bit and wider settings of the shadow set, the working set, the grid access registers and the read
path. The 12 in the triangulator hold its pipeline stages while a point waits at its output. The
test input of each gate is the core domain's scan enable, which is the ``scan_en`` pad ORed with its
retiming register, and for the 77 in the calibration registers also ``rst_n`` low. Scan enable is
low at the launch and capture pulses, so each gated register then loads only where its gate's enable
is high and holds its value otherwise, and scan tests the gate enables. A pattern generator must
model the gates for this.

.. list-table:: Registers behind the clock gates
   :header-rows: 1
   :widths: 40 20 40

   * - Condition
     - Test input
     - Gated registers
   * - ``rst_n`` low
     - high in the calibration registers, scan enable in the triangulator
     - take their reset values
   * - Shift, ``scan_en`` high
     - high
     - shift with their chains
   * - Launch and capture, ``scan_en`` low
     - low
     - load where the gate's enable is high, hold elsewhere
   * - Function, ``scan_en`` low
     - low
     - load where the gate's enable is high, hold elsewhere
   * - Function, ``scan_en`` high
     - high
     - take their scan input on every ``core_clk`` edge, as every scan flop does

This holds from release 1.2. Release 1.0 drives the test input from ``test_mode`` instead, so
there every gated register loads at the launch and the capture pulse whatever its enable, and the
gate enables are not tested.

``scan_en`` must be low in function. While it is high, every scan flop, gated or not, takes its
scan input on every ``core_clk`` edge in place of its function, and the gates stay open for one
``core_clk`` cycle after the pad falls. The calibration is then lost, and the chip must be reset
and calibrated again. The RTL has no scan path, so in an RTL simulation a gated register instead
takes its functional input (the last SPI write word for the shadow set) while its gate is held
open.

Memory BIST
-----------

Memory BIST uses no test pin. It runs in function over the TAP and SPI, by the procedure of section
JTAG and memory BIST.
