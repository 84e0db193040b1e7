Limoges-MHD interface
=====================

``mhd`` has one parameter, ``NUM_BINS`` (3 to 6, built with 3). Below,
``BW = clog2(NUM_BINS)`` is the width of the winning-bin field, 2 for 3 and 4
bins and 3 for 5 and 6. Every port is sampled or launched on the rising edge
of its clock. A cycle named "cycle c" ends at the rising edge that samples
it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 137.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - ``clk``
     - west
     - sample, I in bits 5..0 and Q in bits 13..8, other bits ignored
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - sample valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last sample of a burst
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - sample accepted when valid and ready are both 1 (a register)
   * - ``llr_data``
     - out
     - 24
     - ``clk``
     - east
     - LLR record, see below
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - east
     - one LLR record in each cycle in which it is 1
   * - ``llr_last``
     - out
     - 1
     - ``clk``
     - east
     - with ``llr_valid``, marks symbol 0, the burst's last record
   * - ``llr_stop``
     - in
     - 1
     - ``clk``
     - east
     - the decoder's stop, see the specification's Stop section
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits 1..0 ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB3 PSEL, PENABLE, PWRITE
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data, valid with ``apb_ready``, 0 otherwise
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - north
     - APB3 PREADY (a register)
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - north
     - APB3 PSLVERR, valid with ``apb_ready``, 0 otherwise
   * - ``bist_en``
     - in
     - ``NUM_BINS`` + 2
     - ``clk``
     - south
     - memory select: bits 0 and 1 the sample buffers, bit 2+b bin b's store
   * - ``bist_addr``
     - in
     - 8
     - ``clk``
     - south
     - BIST address
   * - ``bist_din``, ``bist_bm``
     - in
     - 64 each
     - ``clk``
     - south
     - BIST write data and bit mask (1 writes the bit); 16-bit memories use
       bits 15..0
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - ``clk``
     - south
     - BIST memory, write and read enables
   * - ``bist_dout``
     - out
     - 64
     - ``clk``
     - south
     - BIST read data, five cycles after the read
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - south
     - scan chain outputs

In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
Scan chains are stitched in the layout, so in the RTL ``scan_out`` is 0 and
``scan_in`` drives nothing.

LLR record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``llr_data``
     - Field
   * - 5..0
     - LLR, signed, positive favours bit 0
   * - 13..6
     - symbol index k
   * - 13+BW..14
     - winning bin
   * - 23..14+BW
     - burst number, modulo its width, 0 for the first burst after ``rst_n``

A burst of N symbols gives N records, k = N-1 down to 0, with ``llr_last``
on k = 0. Records of consecutive bursts never interleave.

Sample stream
-------------

The stream follows AXI4-Stream: a sample transfers in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1, and the source must hold
its data until then. ``s_axis_tready`` is 0 in these cycles:

* while ``rst_n`` is low, and up to the third rising edge of ``clk`` after
  ``rst_n`` rises, from which it can first be 1;
* while both sample buffers are taken (one burst in detection and one
  complete burst waiting, or both waiting). A burst takes its sample buffer
  when its last sample leaves the two-entry input buffer;
* in every cycle that follows a cycle in which the registered stop is 1;
* once two samples wait in the input buffer, while ``bist_en`` selects the
  sample buffer that the next sample goes to, and for up to three cycles
  after that bit clears.

Bursts are delimited as in the specification's Malformed bursts section.

Registers
---------

The register file is on ``pclk``. Every access takes a setup cycle and at
least two access cycles: ``apb_ready`` is 1 in the second cycle of the
access phase, and 0 while ``presetn`` is low. An access whose first access
cycle falls on the release of the APB reset synchronizer takes one more. Unused bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 31..0
     - 0x4D48_01nn
     - 0x4D48 in 31..16, version 1 in 15..8, ``NUM_BINS`` in 7..0
   * - 0x004
     - ``BIN_BASE``
     - RW
     - 15..0
     - (-(NUM_BINS-1) * 256) mod 65536
     - frequency step of bin 0, in 1/65536 turn a symbol
   * - 0x008
     - ``BIN_SPACING``
     - RW
     - 15..0
     - 0x0200
     - step between neighbouring bins
   * - 0x00C
     - ``PENALTY``
     - RW
     - 3..0
     - 6
     - ACS step penalty P
   * - 0x010
     - ``LLR_SCALE``
     - RW
     - 3..0
     - 4
     - LLR scale, two fractional bits
   * - 0x014
     - ``BURST_COUNT``
     - RO
     - 15..0
     - 0
     - bursts whose last record has been sent since ``rst_n``, modulo 65536
   * - 0x018
     - ``TRUNC_COUNT``
     - RO
     - 7..0
     - 0
     - bursts closed at 256 samples without ``s_axis_tlast``, modulo 256

An access to any other address, or a write to a read-only register, completes
with ``apb_slverr`` 1, changes nothing and reads 0.

The status registers copy the core's counts through the crossing and lag them
by at most 20 ``pclk`` cycles, outside the reset windows in the
specification's Clocks, resets and crossings section. A configuration write applies to every burst
whose first sample is accepted 20 ``pclk`` cycles or more after the write's
``apb_ready`` cycle. A burst that arrives earlier uses the old or the new
values, never a mixture.

BIST port
---------

The controller selects memories with ``bist_en`` and drives ``bist_addr``,
``bist_din``, ``bist_bm``, ``bist_men``, ``bist_wen`` and ``bist_ren`` as the
macro's BIST port would, one cycle earlier. Writes go to every selected
memory. An idle detector makes no functional access to any memory, so a word
written through BIST keeps its value until the next burst. A read returns the word of the lowest-numbered selected memory on
``bist_dout`` five cycles after the read cycle, and ``bist_dout`` holds it
until the next read's data or until ``rst_n``, which clears it. A sample
buffer's word holds a sample as the stream carries it, I in bits 5..0 and Q
in bits 13..8, and reads with zeros in bits 7..6, 15..14 and 63..16. ``bist_men`` must be 0 in the cycle before
``bist_en`` changes, in the cycle in which it changes and in the cycle
after. Both travel through the same two registers, so a BIST access in the
cycle before the change would reach the macro in the cycle before its
``A_BIST_EN`` changes.

The port is reset with the core. It takes ``bist_en`` and ``bist_men`` from
the third rising edge of ``clk`` after ``rst_n`` rises. A ``bist_en`` that is
held set through the reset counts as changing at that edge, and the
``bist_men`` rule above applies to it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB write of a setting against a burst start
     - The burst uses the whole old word or the whole new word; a burst whose
       first sample is accepted 20 ``pclk`` cycles after the write uses the new
       one.
   * - APB read of a status register against a burst end
     - The read returns the count before or after that burst.
   * - BIST against functional access to the same memory
     - BIST wins. The sequencer starts no burst while any ``bist_en`` bit is
       set, and LLRs of a burst in flight when ``bist_en`` rises are
       undefined.
   * - ``llr_stop`` against sample input
     - No sample is lost. ``s_axis_tready`` falls from the cycle after the
       registered stop rises, and samples accepted before wait in the input
       buffer.
   * - ``llr_stop`` against APB or BIST
     - Neither waits for the stop.
   * - ``rst_n`` against traffic
     - Samples, bursts and LLRs in the core are discarded; the register file
       keeps its values.
   * - ``presetn`` against traffic
     - The detector continues; an APB access in progress is abandoned, and the
       register file returns to its reset values.
   * - Two ``bist_en`` bits at once
     - Writes go to both memories, and reads return the lower-numbered one.
