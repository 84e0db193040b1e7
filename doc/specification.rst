Limoges-MHD specification
=========================

Limoges-MHD is a multi-bin max-log trellis detector for pi/2-BPSK bursts of up
to 256 symbols. Each bin derotates the burst by its own frequency hypothesis,
runs an eight-state carrier-phase trellis forward and then backward, and
reports for every symbol how far the best path for each bit value lies below
the bin's best path. The merge combines the bins into one 6-bit LLR a symbol,
sent east in reverse symbol order with the symbol index, the winning bin and a
burst number.

The block is one flat hard macro, ``mhd``, on IHP SG13G2, clocked at
137.5 MHz (``clk``) with an asynchronous 50 MHz APB clock (``pclk``). It
holds single-port SRAMs: two 256x16 sample buffers and one 256x64
forward-metric store for each bin. The number of bins is the top-level
parameter ``NUM_BINS``, and the RTL and the reference model accept 3 to 6.
The design is built with ``NUM_BINS = 3``, which gives five SRAMs. Four bins
were planned, but trial placement gave 37,860 cells with three bins and
49,581 with four (runs place-03 and synth-bins), and the bin count is the one
that comes nearest the planned 32,500 placed cells. The throughput does not depend
on the bin count; three bins cover a narrower frequency range than four.

This page is the specification and the plan. It fixes the arithmetic, the
burst schedule, the stop, the clocks and resets, BIST, and the floorplan with
its budgets. The ports, the registers and the outcome of colliding requests
are in the interface specification (doc/interface.rst). The reference model
in ``model/`` implements the arithmetic below bit for bit, and the RTL must
match it exactly.

Data formats
------------

All signed quantities are two's complement. "Round half up" means
``floor(x + 1/2)``, which for a right shift by ``n`` bits is
``(x + 2**(n-1)) >> n`` with an arithmetic shift. Saturation clamps to the
stated range.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Range
   * - input sample I and Q
     - 6 bits signed
     - -32 to 31
   * - sine and cosine table entry
     - 7 bits signed
     - -63 to 63
   * - derotated sample u and v
     - 7 bits signed
     - -45 to 45
   * - branch metric q
     - 5 bits signed
     - -15 to 15
   * - state metric (wraps modulo 256)
     - 8 bits
     - 0 to 255
   * - stored forward distance
     - 7 bits
     - 0 to 120
   * - LLR-unit sums
     - 10 bits signed
     - -285 to 120
   * - bit deficit
     - 6 bits signed
     - -30 to 0
   * - end-of-burst metric (unwrapped)
     - 16 bits
     - 0 to 3840
   * - output LLR
     - 6 bits signed
     - -32 to 31

Arithmetic
----------

Symbols of a burst are numbered ``k = 0 .. N-1`` in arrival order, with
``1 <= N <= 256``. Every bin uses the configuration that was in force when
the burst's forward pass started (see `Burst schedule`_).

Frequency step and phase
~~~~~~~~~~~~~~~~~~~~~~~~

Phases are in units of 1/65536 turn. Bin ``b`` (0 to ``NUM_BINS``-1) has the
frequency step and the phase increment

.. code-block:: text

   step(b) = (BIN_BASE + b * BIN_SPACING) mod 65536
   inc(b)  = (step(b) + 16384) mod 65536

where 16384 is the quarter turn of pi/2-BPSK. The derotation phase of symbol
``k`` is ``phase(b, k) = (k * inc(b)) mod 65536``, in the forward pass and in
the backward pass alike. Every bin starts from phase 0 at symbol 0, which is
the common polarity reference of all bins. The RTL steps a 16-bit accumulator
up by ``inc(b)`` in the forward pass and down by ``inc(b)`` in the backward
pass, so that it gives the same phase for the same symbol in both passes.

Derotator
~~~~~~~~~

The phase is narrowed to a 7-bit table index with rounding half up,
``n = ((phase + 256) >> 9) mod 128``. The table holds

.. code-block:: text

   C(n) = floor(63 * cos(2 * pi * n / 128) + 0.5)
   S(n) = floor(63 * sin(2 * pi * n / 128) + 0.5)

and the sample is multiplied by exp(-j * phase):

.. code-block:: text

   u = (I * C(n) + Q * S(n) + 32) >> 6
   v = (Q * C(n) - I * S(n) + 32) >> 6

Since ``|C(n)| + |S(n)| <= 90`` and ``|I|, |Q| <= 32``, ``|u|`` and ``|v|``
never exceed 45 and fit 7 bits without saturation.

Branch metrics
~~~~~~~~~~~~~~

State ``s`` (0 to 7) is the carrier-phase hypothesis ``s * pi / 8``, so the
eight states cover half a turn. The projection of the derotated sample onto
state ``s`` uses the constants

.. code-block:: text

   CB = [16, 15, 11, 6, 0, -6, -11, -15]     (round(16 * cos(s * pi / 8)))
   SB = [ 0,  6, 11, 15, 16, 15, 11,  6]     (round(16 * sin(s * pi / 8)))
   q(s) = clamp((u * CB[s] + v * SB[s] + 16) >> 5, -15, 15)

``q(s)`` is the signed branch metric. Its sign is the state's bit decision and
``|q(s)|`` (0 to 15) is what the add-compare-select array adds.

Add-compare-select
~~~~~~~~~~~~~~~~~~

The trellis is a ring of eight states. A path may stay in its state or step
to a ring neighbour, and each step costs the programmable penalty ``P``
(``PENALTY``, 0 to 15). Before the first symbol of each pass all eight state
metrics are 0. For each symbol, each state ``s`` chooses among three
predecessors, ``s`` itself (stay), ``m = (s - 1) mod 8`` (minus) and
``p = (s + 1) mod 8`` (plus). The forward pass runs ``k = 0 .. N-1`` and the
backward pass ``k = N-1 .. 0`` with the same equations. Metrics are 8 bits and
wrap modulo 256. Comparisons use exact signed differences:

.. code-block:: text

   sd(x)  = x - 256 if (x mod 256) >= 128 else x mod 256    (signed 8-bit view)
   d_m    = sd(A[m] - A[s])
   d_p    = sd(A[p] - A[s])
   d_mp   = sd(A[m] - A[p])
   take_m = d_m > P
   take_p = d_p > P
   if take_m and (not take_p or d_mp >= 0):  from m, cost P
   elif take_p:                              from p, cost P
   else:                                     stay, cost 0
   A'[s]  = (A[from] - cost + |q(s)|) mod 256

Ties go to stay, then to minus. The comparisons are exact because the spread
of the eight metrics, max - min, never exceeds 120. Proof: a state at ring
distance ``d <= 4`` from the best state of ``d`` symbols earlier can be
reached in ``d`` steps, each costing at most ``P`` and gaining at least 0,
while the best metric grows by at most 15 a symbol. The spread is therefore
at most ``4 * (15 + P) <= 120 < 128``, and every ``sd()`` above is the true
difference. The 4-bit ``PENALTY`` field enforces ``P <= 15``.

The forward pass also carries a polarity bit ``pol[s]`` for each state. It is
taken from the chosen predecessor and inverted when the step crosses the ring
wrap, that is state 0 taken from ``m = 7`` or state 7 taken from ``p = 0``. A
crossing moves the carrier hypothesis by a half turn, which inverts the data.
Before symbol 0, ``pol[s]`` is 0 for states 0 to 3 and 1 for states 4 to 7,
so that every state starts as the hypothesis nearest to phase 0 (state 7 is
-22.5 degrees with inverted data, not 157.5 degrees). Every bin then takes
bit 0 to be a positive projection on a carrier that lies within -67.5 to +45
degrees at symbol 0. Nearer to -90 or +67.5 degrees, a carrier that lies
between two bins or beyond the outer bins can come out with either polarity.
With all polarities starting at 0 instead, a path that sits in state 7 from
symbol 0 pays no penalty, and two bins could settle on opposite polarities.
The model's test of 60 noisy bursts (amplitude 20, standard deviation 4 per
component) with a carrier midway between two bins, starting between -67.5
and +45 degrees, passes with this start (every burst over 90% right) and
fails with an all-zero start, where many bursts come out inverted or near
zero. A carrier near +-90 degrees at symbol 0 remains ambiguous, as it is for
any BPSK receiver without a reference symbol. The backward pass carries no
polarity.

Forward-metric store
~~~~~~~~~~~~~~~~~~~~

After the forward ACS step of symbol ``k``, the best metric ``M(k)`` is the
state metric that is greater than or equal to all others by the signed
difference ``sd()``. Each state is stored as its distance below the best,
``f(k, s) = (M(k) - A(k, s)) mod 256`` (0 to 120, 7 bits), and its
polarity. Word ``k`` of the bin's 256x64 store holds eight 8-bit fields; field
``j`` (bits ``8j+7 .. 8j``) holds state ``ORDER[j]`` with
``ORDER = [0, 7, 1, 6, 2, 5, 3, 4]``, its distance in bits 6..0 and its
polarity in bit 7. The order keeps ring neighbours next to each other along
the macro. A burst of N symbols writes words 0 to N-1 and leaves the others
as they were. You can read the words through BIST after a burst.

End-of-burst metric
~~~~~~~~~~~~~~~~~~~

The wrapped metrics of two bins can't be compared, so each bin keeps its best
forward metric unwrapped:

.. code-block:: text

   E = sum over k = 0 .. N-1 of ((M(k) - M(k-1)) mod 256),   M(-1) = 0

Each term lies in 0 to 15 because the best state can always stay, so ``E`` is
the true best path metric (at most 3,840) and fits 16 bits.

LLR unit
~~~~~~~~

In the backward pass, at symbol ``k``, the bin has the backward metrics
``B(k, s)`` (which include ``|q(k, s)|``), the stored ``f(k, s)`` and
``pol(k, s)``, and the branch metrics ``q(k, s)``. It forms

.. code-block:: text

   r(s)   = sd(B(k, s) - B(k, 0))                        (-120 to 120)
   T(s)   = r(s) - f(k, s) - |q(k, s)|                   (10 bits signed)
   h(s)   = (q(k, s) < 0) xor pol(k, s)                  (preferred bit)
   X0     = max over s of (T(s) if h(s) == 0 else T(s) - 2 * |q(k, s)|)
   X1     = max over s of (T(s) if h(s) == 1 else T(s) - 2 * |q(k, s)|)
   D0     = X0 - max(X0, X1)
   D1     = X1 - max(X0, X1)

``T(s)`` is the metric of the best path through state ``s`` at symbol ``k``,
less a constant that is common to the bin. The subtraction of ``|q|``
removes the branch metric that both passes counted. ``D0`` and ``D1`` are the
deficits of the best paths whose bit ``k`` is 0 and 1 below the bin's best
path. One of them is 0 and the other lies in -30 to 0, since the best state's
other bit costs ``2 * |q| <= 30``. Forward metrics enter as a distance below
the best and backward metrics as a signed difference from state 0, so no sum
is ever compared modulo 256.

Merge and output LLR
~~~~~~~~~~~~~~~~~~~~

With ``E(b)``, ``D0(b)`` and ``D1(b)`` of every bin for the same symbol:

.. code-block:: text

   G0   = max over b of (E(b) + D0(b))
   G1   = max over b of (E(b) + D1(b))
   raw  = G0 - G1                                         (-30 to 30)
   LLR  = clamp((raw * LLR_SCALE + 2) >> 2, -32, 31)
   bin  = lowest b with E(b) = max over b of E(b)

``LLR_SCALE`` (0 to 15) has two fractional bits, so 4 is unity. A positive
LLR favours bit 0, which is a positive projection on a state of polarity 0.
The winning bin is the same for every symbol of a burst.

Burst schedule
--------------

A burst is the samples from the first one after the previous burst's end up
to the sample with ``s_axis_tlast``, or to the 256th sample (see `Malformed
bursts`_). It is written to the free sample buffer at addresses 0 to N-1.
Bursts fill the two sample buffers in turn, buffer 0 first after ``rst_n``.
Once it is complete, and as soon as the detector is free, the sequencer reads
it forward (addresses 0 to N-1) and then backward (N-1 to 0). It broadcasts one
sample a cycle, with its symbol index, pass, first and last strobes and
burst parity, from one register to every bin. The configuration (bin base and
spacing, penalty, LLR scale) is copied from the core's staging register at
the start of each forward pass, and that copy is used by all of the burst's
LLRs.

The backward pass follows the forward pass without a gap. The next burst's
forward pass follows the backward pass without a gap when the next burst is
complete in the other buffer, and no earlier than 32 cycles after the
backward pass started. That minimum matters only for bursts shorter than 32
symbols, and protects the end-of-burst metric (see `Review cases`_). A burst
of N symbols therefore occupies ``N + max(N, 32)`` broadcast cycles, and a
stream of 256-symbol bursts takes 512 cycles a burst. The specification's
limit is 540 cycles a 256-symbol burst. The bench measures it in its workload run.

Each bin's forward-metric store is single-ported. The forward pass writes
word ``k`` a fixed ``W`` cycles after the forward ACS step of symbol ``k``,
and the backward pass reads word ``k`` the same ``W`` cycles after the
backward ACS step of symbol ``k``, while the backward metrics wait in a
``W``-stage delay line. The passes follow each other on the ACS array, so the
store sees the forward writes and then the backward reads back to back, with
exactly one access a cycle and never a read and a write in one cycle. The
last forward metrics are therefore read from the store like any other, and
no write-through path is needed.

Every pass freezes as a whole under the stop (see `Stop`_), so the schedule
above holds in broadcast cycles, not in clock cycles.

Stop
----

``llr_stop`` is registered once, at the east port. That register drives every
enable of the detection path through buffers only. In each cycle in which the
registered stop is 1, the following hold their state at the next rising edge:
the sequencer and the broadcast register, every bin (by its clock gate and
its functional SRAM enable), the sample buffers' functional accesses, the
merge and the output data. ``llr_valid`` is cleared instead, so that no LLR
is presented twice.

.. code-block:: text

   cycle           0     1     2     3   ...   s    s+1   s+2
   llr_stop        1     1     1     1         0     0     0
   registered      0     1     1     1         1     0     0
   llr_valid       v0    v1    0     0         0     0     v2
   detection path  runs  runs  held  held      held  runs  runs

Counted from the first cycle in which ``llr_stop`` is 1, at most two LLRs are
presented (``v0`` and ``v1``). After ``llr_stop`` falls, the first new LLR
can appear in the second cycle (``v2``). No LLR is lost and none is repeated.

Three parts stay live during a stop. The sample input keeps its port
handshake correct: ``s_axis_tready`` is a register, cleared one cycle after the
registered stop rises, and a two-entry input buffer keeps every sample that
was accepted before that. The core side of the clock-domain crossings keeps
completing handshakes, so APB accesses never wait for the detector. The BIST
path keeps working, since a memory's BIST select forces its clock gate on.

Clocks, resets and crossings
----------------------------

``clk`` (137.5 MHz) and ``pclk`` (50 MHz) are asynchronous. Each reset input
is asserted asynchronously and released through a two-register synchronizer
in its own domain. ``test_mode`` bypasses both synchronizers, so that the
reset ports drive the registers directly in scan test.

The register file runs on ``pclk``. The configuration crosses to the core in
one word (base, spacing, penalty, scale) by a four-phase request and
acknowledge handshake, and the status (burst and truncation counts) crosses
back the same way. On each side the word is held in registers that have no
reset. The sending side reloads its held word only when it sees both its
request and the synchronized acknowledge low, and then raises the request.
The receiving side copies the held word when the synchronized request is high
and its acknowledge is low, and then raises the acknowledge. The held word is
therefore stable whenever the other side can copy it, in every reset
sequence.

After its own reset, each receiving side completes its first handshake
without copying the word. That request can have been raised, and its word
loaded, before or during the reset, when later writes or counts could not
reach it. The first word that a receiving side uses is therefore loaded after
it left reset.

The core receives a new configuration into a staging register, which the
sequencer copies at the start of each forward pass. After ``rst_n`` is
released, the core starts no burst until it has received a configuration in
this way, so every burst uses the register file's current values, never reset
values of the core or settings from before the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core clears its buffers, pipeline, counters and staging register.
       Bursts in flight are lost, including LLRs not yet sent. ``s_axis_tready``
       and ``llr_valid`` are 0 during the reset. The register file keeps its
       values and goes on answering APB. After release the core takes the
       register file's current configuration through the crossing and then
       accepts new bursts. The first sample accepted after release starts a
       new burst, also where the tail of a truncated burst was being
       discarded. The burst number and ``BURST_COUNT`` restart at 0. While
       ``rst_n`` is low the status registers keep the last counts that
       crossed, and they show the restarted counts within 22 ``pclk`` cycles
       after ``rst_n`` rises.
   * - ``presetn`` alone
     - The register file returns to its reset values and ``apb_ready`` is 0
       during the reset. The core keeps detecting with its staging register,
       and takes the reset values through the crossing after release. A burst
       whose first sample is accepted 23 ``pclk`` cycles or more after
       ``presetn`` rises uses the reset values, and an earlier one the old or
       the new values, never a mixture. The status copy in the register file
       reads 0 until the crossing refills it, within 23 ``pclk`` cycles after
       ``presetn`` rises.

No port accepts a transfer while the logic behind it is in reset. The first
possible acceptance after a reset release is given in the interface
specification.

BIST
----

The chip's memory BIST controller reaches all SRAMs through one port.
``bist_en`` selects the memories (bit 0 and 1 the sample buffers, bit 2+b the
metric store of bin b). The address, data, bit mask and enables are
registered at the port and again at each memory, and read data returns
through the memory's functional capture register, a multiplexer and the
``bist_dout`` register. A read presented in cycle ``c`` gives its data on
``bist_dout`` from cycle ``c + 5``, which holds it until the next read's data
or until ``rst_n``, which clears it.
A 16-bit memory returns its word in bits 15..0 and zeros above.

The macros forbid any access in the cycle before and the cycle after their
``A_BIST_EN`` changes. The block holds a memory's functional enable low while
its select is set at the port stage or the memory stage, and for one cycle
after the memory stage clears. The controller must hold ``bist_men`` low in
the cycle before it changes ``bist_en``, in the cycle of the change and in
the cycle after.

The sequencer starts no burst while any ``bist_en`` bit is set. Bursts
already in flight when ``bist_en`` rises give undefined LLRs, and the BIST
controller is expected to run with the detector idle. A burst that arrives
during BIST waits, in a free sample buffer or at the port, and is detected
once ``bist_en`` returns to 0.

Malformed bursts
----------------

A burst ends at ``s_axis_tlast`` or at its 256th sample, whichever comes
first. When the 256th sample arrives without ``s_axis_tlast``, the burst is
closed and detected as 256 symbols. ``TRUNC_COUNT`` increments when the 256th
sample leaves the input buffer, which a stop delays. The following samples
are accepted and discarded, without being written to a sample buffer, up to
and including the next sample with ``s_axis_tlast``. The unused bits of ``s_axis_tdata`` (7..6 and
15..14) are ignored.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
   * - sample input and ping-pong buffer
     - ``mhd_sample_buffer``
     - 1, two 256x16 SRAMs
   * - burst sequencer and broadcast register
     - ``mhd_sequencer``
     - 1
   * - bin (derotator, branch metrics, ACS, store, LLR unit)
     - ``mhd_bin``
     - ``NUM_BINS``
   * - derotator
     - ``mhd_derotator``
     - per bin
   * - branch-metric unit
     - ``mhd_branch_metric``
     - per bin
   * - add-compare-select array
     - ``mhd_acs``
     - per bin
   * - forward-metric store
     - ``mhd_metric_store``
     - per bin, one 256x64 SRAM
   * - LLR unit
     - ``mhd_llr``
     - per bin
   * - merge
     - ``mhd_merge``
     - 1
   * - output register and stop register
     - ``mhd_output``
     - 1
   * - APB register file and crossings
     - ``mhd_regs``
     - 1
   * - BIST access
     - ``mhd_bist``
     - 1
   * - wrappers
     - ``mhd_sram_256x16``, ``mhd_sram_256x64``, ``mhd_clock_gate``,
       ``mhd_sync``, ``mhd_reset_sync``
     -

Each bin registers the broadcast bus and the BIST bus at its input, so that
both are planned trees from one register to one register a bin. The stop tree
has no register at the bins. Every A_DOUT bit of a macro goes straight into a
capture register placed at its pin, with no logic in between, since the read
takes 5.2 ns at the slow corner. Each SRAM's clock pins hang one buffer below
its clock gate, ahead of the registers of its branch, which sit four to five
buffers below it. The lead covers most of the SRAM input hold times (up to
1.05 ns at slow), and delay cells cover the rest (Floorplan and budgets,
Clock tree).
The functional ``A_BM`` and ``A_DLY`` are tied high.

Clock gates (``sg13g2_slgcp_1`` behind ``mhd_clock_gate``, test enable
``scan_en``) sit on every bin and on each sample buffer. A bin's gate is
enabled while the bin has work and the registered stop is 0, or while its
memory's BIST select is set.

Review cases
------------

Two hazards shape the schedule and the crossings beyond the review table
(doc/design_review.rst).

A short burst must not overwrite an end-of-burst metric that the merge still
uses. Each bin keeps ``E`` in two registers, selected by burst parity, and
passes the selected value along with every deficit, so that the merge always
adds the burst's own ``E``. A third burst would reuse the first one's
register, and the 32-cycle minimum between a backward pass start and the
next forward pass start keeps it from doing so while the first burst's LLRs
are still in the pipeline. The LLR scale is kept the same way, one copy for
each burst parity in the merge. Both hold while the latency from the
broadcast register to the merge's scaling stage is at most 30 cycles.

An APB reset alone must not change the configuration word while the core can
still copy it. The held words of both crossings have no reset and are
reloaded only when request and acknowledge are both seen low, as described
in `Clocks, resets and crossings`_.

Verification
------------

The reference model (``model/mhd_model.py``) implements the arithmetic above
and writes the test cases in ``tests/cases/`` with their generator. Its own
tests compare the wrapped 8-bit arithmetic with an unbounded max-log detector
at every penalty and bin count, bound the metric spread and the deficits,
check the sine and cosine table, and hold the committed vectors to the
generator.

The self-checking bench (``tb/mhd_tb.sv``) checks every LLR record against
the model's vectors and every port rule of the interface specification. It
has twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - twelve 256-symbol bursts back to back, ``FIGURE burst_cycles``
   * - ``lengths``
     - 40 bursts of 1 to 256 symbols, penalties 0 and 15, random gaps and stops
   * - ``penalty``
     - clean full-scale bursts at penalties 11 to 15
   * - ``wrap``
     - a carrier drifting across the ring wrap, a carrier midway between bins,
       end metrics across a multiple of 256
   * - ``short``
     - an 8-symbol burst then a 1-symbol burst, lengths 1 to 8 back to back,
       1-symbol bursts behind 256-symbol bursts, with stops
   * - ``stop``
     - stop patterns during fill, at burst ends, mid-burst, and during APB and
       BIST activity
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, a sample in the first cycle after it;
       in test mode, an ``rst_n`` pulse that no ``clk`` edge meets, in
       mid-output, after which no record appears and the next case passes;
       the boot with all four settings written while ``rst_n`` is held and a
       burst waiting at its release, repeated with the first sample at each
       rising edge from 4 to 25 after ``rst_n`` rises; 15 resets of the core
       with all four settings changed while ``rst_n`` is low and a burst of
       1 to 8 symbols waiting; ten 4-symbol bursts back to back, each ending
       36 cycles after the one before
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic, an APB read in the first cycle after
       it; in test mode, every register read and written with ``presetn``
       high, traffic, and a ``presetn`` pulse that no ``pclk`` edge meets,
       after which every register reads its reset value; ``BURST_COUNT``
       and ``TRUNC_COUNT`` read back to back from the release of
       ``presetn`` alone, after bursts completed during the reset: 0 until
       the copy is refilled within 23 ``pclk`` cycles, then the current
       count
   * - ``apb``
     - every register, reset values, errors, status counts
   * - ``bist``
     - every memory through BIST, the stores' read-back, entry and exit around
       traffic, a stop during BIST
   * - ``malformed``
     - bursts without TLAST past 256 samples, replayed with ``tvalid``
       always 1 until 40 bursts were truncated, ``TRUNC_COUNT`` read after
       each replay (bits 0 to 5)
   * - ``scale``
     - LLR scales 0, 1, 4 and 15

Assertions in the register file check that the crossings' held words never
move while the other side can copy them, through resets of either domain.
Sign-off adds coverage, mutants, gate-level simulation, equivalence and the
physical checks, and four planted faults show that the bench catches a held
word with a reset, a sequencer without the 32-cycle minimum, and a receiving
side of either crossing that uses the first word after its own reset.

A release is signed off by ``make signoff`` from a clean checkout, followed
by ``signoff run signoff/mhd.toml --release`` on its build, and only the
verdict SIGNOFF PASS counts. The DRC is the kit's deck as sign-off runs it for
a block. The kit's global density minimums hold for a whole chip and are
judged there, after the chip's fill and its TopMetal2 grid (integration
notes, Layout density). Release 1.0 is commit 722c508, whose run of record
signoff-06 ended in SIGNOFF PASS, and release 1.1 is commit 89a069e, with
run of record signoff-07. Release 1.2 is commit 9999c4d, with run of
record signoff-09, and holds both ``mhd``, unchanged from release 1.1, and
the four-bin block ``mhd4`` (Four-bin derivative). Release 1.2.1 is commit
bdb224c, with run of record signoff-10; it changes only the bench (Mutant
survivors) and the Makefile, whose ``make signoff`` compares both blocks'
figures with their record, and its layout is release 1.2's. Release 1.3
adds the speed grade ``mhd4_160`` (Speed grade ``mhd4_160``) and the
crossings' first-word rule (`Clocks, resets and crossings`_), with which all
three blocks are laid out again.

The same bench serves both blocks. The defines ``MHD_NUM_BINS``, ``MHD_TOP``
and ``MHD_CASES`` select the bin count, the top module and the case folder,
and without them the bench is the three-bin one. The model's generator
writes the four-bin cases into ``tests/cases4`` (``--bins 4``).

Test mode (``test_mode`` at 1, ``scan_en`` at 0) is entered and left with
both resets low, as a static input is changed. In it the resets bypass the
synchronizers, so a reset pulse that meets no clock edge still clears every
register with a reset, and ``reset_core`` and ``reset_apb`` check this at
the ports.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic for
each block. Release 1.2.1 answers every survivor of release 1.2's draws
(run signoff-09): a test at the ports that kills it, or, where no port can
show it, the argument below from the RTL. Each test was seen to fail on a
scratch copy of the RTL with the mutant applied by hand, at both bin counts;
the failing line is given. Each argued mutant, applied by hand in the same
way, passes all twelve runs with the register file's assertions compiled
in, so none of them is caught only by an assertion.

The crossing repair of release 1.3 adds control logic to the register file,
so each four-bin control draw from there on moved by one (106 is now 107).
The new draws left two new survivors: ``mhd``'s 6, argued below, and
``mhd4``'s 104, which the back-to-back replay in ``reset_core`` now kills.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Block
     - Mutant (draw)
     - Test, or why no port shows it
   * - ``mhd``
     - 9 (all): the sequencer's ``fetch_valid`` loses its reset
     - Killed by ``reset_core``, test mode: "extra LLR record, seen last 0
       data 001780". In functional use the core reset lasts at least two
       edges after ``rst_n`` rises, and at the first of them
       ``fetch_valid`` loads the read valid, which is 0; a test-mode pulse
       between two edges leaves it at 1 in mid-output.
   * - ``mhd``
     - 94 (control): bin 0's derotator loads ``increment`` on every edge
     - ``bin_base0`` and ``bin_spacing0`` follow the broadcast
       configuration, which changes only on the edge that loads a burst's
       first forward symbol. They take the new value on the edge that sets
       ``first0``, and the design loads ``increment`` on the next edge, as
       the mutant does. Between two such edges the inputs of ``increment``
       do not change, so every other load of the mutant writes the value it
       holds. ``increment`` is read only for a valid symbol that is not a
       burst's first, after that load in both designs.
   * - ``mhd``
     - 109 (control): sample buffer 1's capture enable stuck at 1
     - The enable only opens the buffer's clock gate, so the capture
       register also loads at edges where the design leaves it. The macro's
       output changes only after an edge with a read. A functional read sets
       ``fetch_valid`` and ``fetch_buffer`` on the same edge, so the
       design's own capture enable opens the gate at the first edge after
       the read with the stop low; the stop closes the gate in both
       designs. A BIST read is made while the BIST select holds the gate
       open, at least two cycles before the select changes. So at every
       edge where only the mutant opens the gate, the capture register
       already holds the macro's output, and the load changes nothing.
   * - ``mhd``
     - 6 (all): bit 0 of ``b`` stuck at 0 in ``b < a`` of the minimum that
       forms bin 1's ``partial1``
     - Clearing bit 0 of an odd two's-complement ``b`` gives ``b - 1``, so
       the comparison changes only where ``b - 1 < a`` and ``b >= a`` both
       hold, that is where ``a`` equals ``b``. There the minimum returns
       ``b`` in the mutant and ``a`` in the design, the same value. The
       mutant is equivalent. Sign-off's proof of it ran out of time on a
       loaded machine in the function checks, and settled it in run
       signoff-11.
   * - ``mhd4``
     - 104 (control): ``config_flushed`` toggles at every handshake
     - Killed by ``reset_core``: "burst 11 of the stream ended 72 cycles
       after the one before, expected 36 with no gap between the passes".
       ``config_valid`` falls at every second handshake, and the sequencer
       waits for it before a forward pass.
   * - ``mhd4``
     - 9 (all): the merge writes ``scale_copy[bcast_parity]`` in every
       cycle with ``bcast_backward`` at 0
     - The broadcast register's LLR scale and its burst parity change
       together, on the edge that loads a burst's first forward symbol, and
       ``bcast_backward`` stays 1 from a backward pass to the next forward
       start, since the sequencer keeps ``read_backward`` when a pass
       ends. So in every cycle with ``bcast_backward`` at 0, stopped or
       not, the register holds the scale of the burst whose parity it
       shows, and the extra write stores the value that the first forward
       symbol stored. The one other state is the idle time after a core
       reset, with parity 0 and the last burst's scale: the write changes
       copy 0 while no record of parity 0 is in the core, and the next
       forward start writes it again before its burst's first record.
   * - ``mhd4``
     - 14 (all): ``presetn`` inverted in the APB reset's test-mode path
     - Killed by ``reset_apb``, test mode: "apb_ready not 1 in access cycle
       2 at address 000"; the APB side is held in reset while ``presetn``
       is high.
   * - ``mhd4``
     - 19 (all): bit 4 of the status word stuck at 0 (``TRUNC_COUNT`` bit
       4)
     - Killed by ``malformed``: "after 16 truncated bursts, TRUNC_COUNT:
       read of 018 expected 00000010 seen 00000000".
   * - ``mhd4``
     - 27 (all): bin 1's ``parity9`` inverted in its metric store
     - Every reader of ``parity9`` sees the inverted value: the choice of
       the end-metric register that is summed into, the running sum that is
       read, and ``parity10``, which becomes the record parity that picks
       the end metric passed with each deficit. A burst therefore writes and
       reads the same one of the two registers and the next burst the
       other; the registers swap roles and every value passed is the
       design's. Each burst's sum restarts from zero at its first symbol, the
       registers reset to zero, and the merge takes the burst parity of bin
       0 only.
   * - ``mhd4``
     - 107 (control): bin 3's ``bist_guard`` stuck at 0 in ``bist_active``
     - The guard is the only term of ``bist_active`` in the second cycle
       after the bin's BIST select falls. The BIST unit's busy covers the
       select and the two cycles after it, so the sequencer starts no burst
       before the third, and a started burst reaches the store's ``valid9``
       at least ten cycles later: the store makes no functional access that
       the guard would block. A burst in flight when ``bist_en`` rose has
       undefined LLRs in both designs (interface specification, Requests
       that meet). The term's other use opens the bin's clock gate: in that
       cycle the registers that miss the edge hold BIST controls that only
       the macro's BIST pins read, which it ignores while ``A_BIST_EN`` is
       0, and pipeline registers whose valid is 0.

With these, ``mhd`` catches 30 of 30 mutants and 18 of 20 in control logic,
and ``mhd4`` 28 of 30 and 19 of 20 (run signoff-11, whose proof settled
``mhd``'s 6; release 1.2 caught 29, 18, 26 and 19, run signoff-09). The
speed grade ``mhd4_160`` is the same RTL at four bins under another name,
and sign-off draws the same mutants for it: it catches 28 of 30 and 19 of
20, and its three survivors are ``mhd4``'s 9, 27 and 107, argued above
(run signoff-11, at 6.25 ns). The bench does not reach
``TRUNC_COUNT``'s bits 6 and 7 or its wrap from 255 to 0, nor
``BURST_COUNT`` above bit 6: a run counts at most 80 bursts and 40
truncated ones. With two truncated bursts a replay, the wrap would take 128
replays of the malformed case, about 250,000 cycles against the run's
watchdog of 300,000.

RTL freeze
----------

The RTL is frozen at the commit that adds this section, and the outline with
it. Later RTL changes need a reason from a report, a review or a failing
test. The frozen outline is the one that 56% starting utilization gives for
the frozen netlist with three bins (run place-03 and later):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells of the synthesized netlist, ABC buffers removed
     - 540,428 um2
   * - five macros
     - 335,796 um2
   * - core, 3:2
     - 1533.12 x 1020.60 um (1,564,702 um2)
   * - die
     - 1556.16 x 1035.72 um (1,611,746 um2)

The floorplan script uses these figures from the freeze on, and reports the
starting utilization that the netlist gives in them.

Floorplan and budgets
---------------------

The floorplan follows the data from west to east. Samples enter at the west
edge between the two sample buffers, the sequencer broadcasts them from the
west column to the bins, each bin works in a horizontal band under its own
metric store, and the merge and the output register sit in the east column
next to the LLR port. The floorplan script (``flow/scripts/floorplan.tcl``)
derives every size below from the synthesized netlist and the macros' LEF, so
a change of ``NUM_BINS`` or of the RTL moves the outline with it until RTL
freeze.

Outline
~~~~~~~

The core is a 3:2 rectangle sized for 56% starting utilization:

.. code-block:: text

   A_cells = standard-cell area of the synthesized netlist, ABC buffers removed
   A_core  = (A_cells + A_macros) / 0.56
   H       = sqrt(A_core / 1.5), rounded to the 3.78 um row
   W       = A_core / H, rounded to the 0.48 um site

Tie cells that the placer adds for registers without a reset (one
``sg13g2_tiehi`` on each ``RESET_B``) and the growth from scan replacement
come on top of this figure. The die adds 7.56 um (two rows) above and below
the core and 11.52 um at the sides, which keeps the die at 3:2 as well.

.. list-table::
   :header-rows: 1

   * - Figure (NUM_BINS = 3, current RTL)
     - Value
   * - standard cells without ABC buffers
     - 540,428 um2
   * - five macros
     - 335,796 um2
   * - core
     - 1533.12 x 1020.60 um
   * - die
     - 1556.16 x 1035.72 um

Macros
~~~~~~

The ``NUM_BINS`` metric stores (784.48 x 118.78 um) form one column of
horizontal strips, orientation R0, so that their pins face down into the band
below. The top strip is flush with the north core edge and the strips repeat
every ``H / N`` down the core, so that the band under each strip is

.. code-block:: text

   band = (H - N x 118.78) / N          221.42 um for N = 3

Each band holds its bin's store registers and ACS array, about 71,000 um2 at
the first synthesis, which at 70% local density needs 130 um of a 784 um
wide band. The script stops when the band falls below 130 um, which happens
beyond four bins in one column. The LLR unit and the bin's input registers
spill into the columns beside the strips.

The space beside the column is split 2:1 between the west and the east
column. The west column holds the sample buffers, the sequencer and the
broadcast register, the register file, BIST and each bin's derotator and
branch-metric unit, about twice the area of the merge and output logic in the
east column. For N = 3 the strips start at x = 510.72 um.

The two sample buffers (236.80 x 118.78 um) sit at the west core edge, one R0
above and one MX below, so that their pins face each other across a 60.48 um
channel (16 rows) at mid height. The channel holds the capture and BIST
registers of both buffers, 12 rows between two pin keep-outs of two rows.

Keep-outs and blockages
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Where
     - Size
     - Reason
   * - pin edge of every macro
     - 7.56 um (two rows)
     - lets the 346 Metal2 pins of a store escape before they meet cell pins
   * - other macro edges
     - 3.78 um (one row) and 3.84 um (eight sites)
     - keeps cells out of the macro's edge and leaves no sliver rows
   * - 40 um west of the strip column, full height
     - at most 40% cell density
     - leaves tracks for the broadcast, BIST, stop and configuration trees
       where they turn into the bands

Pins
~~~~

Pins are on Metal2 at the north and south edges and on Metal3 at the west and
east edges, at least two tracks apart, and never on an edge segment that a
macro covers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Segment
   * - ``s_axis_*``
     - west
     - the channel between the sample buffers, less the keep-outs
   * - ``llr_*``
     - east
     - middle third, next to the merge and output register
   * - ``apb_*``, ``pclk``, ``presetn``
     - north
     - over the west column, next to the register file
   * - ``bist_*``
     - south
     - under the west column, from 110 um east of the core edge to 10 um
       short of the strips, so that the BIST port registers sit in the west
       column and no BIST wire crosses the south store
   * - ``scan_*``, ``test_mode``, ``clk``, ``rst_n``
     - south
     - the first 100 um of the south edge

Power grid
~~~~~~~~~~

The standard cells take their supply from Metal1 rails (0.44 um) along the
rows. TopMetal1 straps 3.2 um wide run north to south, VDD and VSS in turn
every 37.8 um (75.6 um for each net), and are the block's supply pins, so the
chip's TopMetal2 grid lands on them. Via stacks join each rail to each strap.
Over every SRAM a macro grid of Metal5 straps 1.6 um wide, every 7.5 um in
turn (15 um for each net), crosses the macro's Metal4 pins and joins them to
TopMetal1. ``VDD!`` and ``VDDARRAY!`` both go to VDD and ``VSS!`` to VSS.
Nothing is drawn on TopMetal2.

The pitch is set by routing, not by drop. At an assumed 100 mW (85 mA at
1.2 V), each TopMetal1 strap carries 3.5 mA, which drops 3.4 mV along
1,160 um fed only at its ends (0.021 ohm a square). A rail segment between
two straps carries 11 uA through a via stack of about 12 ohm (0.14 mV), and
the rail itself adds 0.03 mV. The total, about 0.3% of the supply, leaves
most of the 3% limit to the chip grid above. Sign-off measures the drop with
the real feed points.

Placement
~~~~~~~~~

Global placement is timing-driven and routability-driven at a target density
of 0.65. Timing is repaired at placement for setup only, with ideal clocks.
Hold is repaired after the clock tree, because each SRAM clock pin is meant
to run about 1 ns ahead of its branch, which ideal clocks do not show.
Registers are replaced by their scan twins before the power grid is built,
and the scan enables are connected then. The chains are stitched by location
after global placement, in a stage of its own.

Scan chains
~~~~~~~~~~~

The 5,560 scan registers form eight chains of 695, each from ``scan_in[i]``
to ``scan_out[i]``. The stitching stage runs on the globally placed database.
It orders the pclk registers and then the clk registers along a serpentine of
40 um stripes that starts at the north-west corner, and cuts that order into
eight equal parts, so that each chain stays within one region of the core.
Stripes of 40 um, about twice the mean register spacing, gave the least
chain wiring: 93 mm, against 94 mm at 25 um and 103 mm at 60 um.

The 132 pclk registers open chain 0, and 563 clk registers follow them. One
lockup latch, ``scan_lockup_0`` (``sg13g2_dllrq_1`` with ``RESET_B`` tied
high), sits between the two domains. It is clocked by pclk and is
transparent while pclk is low, so the first clk register may see its clock
up to half a period late. No chain ends on the first stage of a synchronizer
(``stage1`` of ``mhd_sync`` and ``mhd_reset_sync``), because a chain's last
register drives its ``scan_out`` port in every mode. Each scan port has a
``sg13g2_buf_2`` of its own, and the tie cell that held ``scan_out`` low in
the synthesized netlist is removed.

Clock tree
~~~~~~~~~~

clk enters at the south edge, west of the store column. The tree builder
builds a top-level tree from the port to the five clock gates and to the
root of the 851 ungated registers, and a tree below each gate. Each bin's
registers lie in the band under its store, about 930 of its 1,515, and in
the west and east columns on the band's side of the die. The sample
buffers' gates sit with their 16 registers each in the channel between the
sample buffers. pclk gets a tree of its own.

Leaf clusters take at most eight registers, because the kit's fanout limit of
8 applies to clock nets too, and repeaters are placed every 300 um with
``sg13g2_buf_8`` and ``sg13g2_buf_16``. At 100 um and with ``sg13g2_buf_16``
alone, the bins' branches came out eleven buffers deep and the mean register
saw 3.1 ns (run cts-01).

The tree builder moves any buffer that it wants on a blockage to the
blockage's edge, and it merges every blockage that touches a macro into one
rectangle around both. The partial blockage west of the store column
touches all three stores, so the whole column with its bands counted as
blocked, and release 1.0's leaves stood in two columns along its edges (run
cts-06). The flow therefore lifts that blockage while the tree is built and
restores it before the tree is legalized.

The tree builder also places the clock gates, at points of its top-level
tree. Bin 2's gate comes out on store 2's north edge, across the store from
its registers and 340 um from its enable logic. Holding the gates where
placement put them left the branches' median arrivals 0.3 ns apart at the
tree and spread the arrivals over 2.2 ns at global route, because a gate's
tree then runs across a store (run cts-06), so the gates stay where the
builder puts them. Their enable paths are timed against the gates' early
clocks: with the gate's clock about 1.0 ns ahead of its registers, an enable
has 7.27 - 0.22 - 0.38 - 1.0 = 5.7 ns at slow from the clock of the register
that launches it.

Clocks are routed on Metal2 to Metal5. Over a store Metal2 is the macro's,
Metal4 is kept clear and Metal5 runs east to west, so a clock net that
crosses a store northward detours round its end, which placement parasitics
do not show. A trial that routed clocks up to TopMetal1, and also balanced
the gates' branches and moved late leaves on placement parasitics, spread the
extracted arrivals over 0.40 ns, against 0.25 ns without those three steps
(run cts-07). The flow keeps none of them.

After the tree the flow shapes its leaves, each step judged on the slow
corner's late arrival with placement parasitics:

#. Registers that hang straight on a net that also drives tree buffers get
   an ``sg13g2_buf_4`` of their own at their centroid. Such a net is as long
   as its branch, and the registers on it skip the levels below.
#. A leaf whose registers span more than 150 um (half perimeter) gets a
   second driver of the same size on the same parent, unless the parent
   already drives eight loads, and its registers are halved along the wider
   side. The tree builder's clusters sometimes exceed their 100 um diameter,
   and such a leaf routed to over 300 um.
#. Each leaf driver tries ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and keeps
   the size that brings its registers' latest arrival nearest the median
   leaf, with their clock-pin slew within 0.15 ns. A small driver also loads
   its parent less, so on a long parent net it is often the faster one.
#. Registers still more than 0.1 ns before the median get an
   ``sg13g2_buf_2`` of their own.

The SRAM clock pins are disconnected while the tree is built, so that the
tree builder does not balance them with the registers. Each macro then gets
an ``sg13g2_buf_8`` of its own next to its gate, which drives both of its
clock pins over the wire to the macro. The gate alone gave the macro pins a
slew of 0.86 ns at slow, and a buffer placed at the macro made the gate's
own net long and its branch 0.2 ns later.

The tester drives clk and pclk in phase in scan shift, and the kit's scan
registers keep their D-pin checks in shift mode. pclk is therefore delayed
at its port, by ``sg13g2_dlygate4sd3_1`` and then ``sg13g2_buf_8`` cells,
until its mean register arrival lies within 0.05 ns of clk's at slow on
placement parasitics. Once extracted the two part further (1.706 ns on clk
and 1.902 ns on pclk at slow in signoff-07), and sign-off times the paths
between them in mode shift at both corners.
After the tree the constraints are read again, so that the port budgets count
from the registers' mean arrival. Setup is repaired with a margin of 0.05 ns
and hold with 0.05 ns, since the routing stage repairs hold again on the
global routes with 0.1 ns and the ECO on the extraction.

The ECO starts with three mends of the tree on the extraction of the
routed block, on every block and before its own repairs
(``flow/scripts/clock_eco.tcl``). The tree builder and the leaf steps work
on placement parasitics, which read the registers' arrivals about 0.3 ns
later than the extraction, and not by the same amount on every branch.
Each mend is judged on the slow corner against the median register:

#. The tree builder balances each gated branch with a chain of
   ``sg13g2_buf_16`` delay buffers ahead of its gate. A chain whose
   registers arrive on average at least half a stage after the median loses
   that many stages, rounded, from its end. The sample buffers' chain of
   seven, 0.105 ns a stage, left their 32 capture registers 0.150 ns after
   the median on ``mhd`` and 0.110 ns on ``mhd4`` (signoff-11); it loses one
   buffer on each, and the sample buffers' SRAM clocks move with them.
#. The first leaf step counts a balancing load of the tree builder as a
   tree buffer, so registers whose net holds only such a load get an
   isolation buffer and a stage more than their neighbours. Each such
   buffer whose registers arrive on average at least half its own delay
   after the median is taken out, and the registers hang on its input net
   again: the sequencer's five on ``mhd`` had arrived 0.175 ns after it.
#. A balancing load on a leaf that stands more than 20 um from its driver
   moves beside it. The tree builder put some up to 242 um away, and in
   signoff-11 the longest leaf of every block was one of them. Loads on the
   nets above the leaves stay, since moving one routes a trunk net again: on
   ``mhd`` the new route of the net into bin 0's and bin 2's gates made both
   bins 0.023 ns later.

The moved cells are legalized with the ECO's new cells and their nets
routed again. After the mends, the ECO of every block balances the
registers again on the extraction, as the last step of the four-bin
block's recipe below describes: it sizes up late leaves and delays every
net with a register over 0.10 ns before the median.

The tree aims at the figures below, at slow on the extracted block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - Reason
   * - clk register arrival spread
     - at most 0.25 ns
     - At fast a register's clock-to-output is 0.13 ns, its hold time about
       -0.09 ns and the hold uncertainty 0.05 ns, so a direct
       register-to-register path tolerates about 0.15 ns of skew less the
       derate on the clock paths that the two do not share. Fast delays are
       about 0.43 of slow ones (mean clk arrival 0.90 against 2.08 ns in
       signoff-06), and 0.25 ns at slow is 0.11 ns at fast. Only pairs at
       the ends of the spread then need hold cells.
   * - clk insertion delay, mean register
     - at most 2.1 ns
     - The 5% derate applies to the part of two clock paths that they do
       not share, and the gates' enables lose the lead of their gate's
       clock. A shorter tree leaves less of both.
   * - clk leaf net, routed length
     - at most 250 um
     - A ``sg13g2_buf_4`` drives eight registers (24 fF) and 250 um of wire
       (about 50 fF) within the 0.15 ns leaf slew at slow.
   * - clock-pin slew
     - 0.19 ns at slow
     - the flow target under sign-off's 150 ps at typical (Flow targets and
       correlation)
   * - metric-store clock lead
     - as much as the branch allows, 0.34 to 0.60 ns in signoff-07
     - The stores' input hold at slow is 0.7 to 1.0 ns for input and clock
       slews up to 0.2 ns, and rises with the clock slew. The lead is the
       latency of the gate's subtree less one buffer, and the data paths and
       hold cells cover the rest. Every SRAM input loses the lead from its
       setup, which the SRAMs' 5 ns of address slack absorbs. The sample
       buffers' gates drive only 16 registers each, through two levels, so
       their macros lead by little.
   * - hold delay cells
     - at most 1,200
     - 2,433 in release 1.0, most of them for its 0.54 ns spread
   * - clock power, typical, on the workload
     - at most 20 mW
     - 28.0 mW in release 1.0, mostly in about 700 ``sg13g2_buf_16`` leaf
       drivers that each drive at most eight registers

``flow/scripts/clock_report.tcl`` measures the spread, the longest leaf net
and the hold delay cells on a stage's database, and ``make clock-report``
runs it on the ECO database. Sign-off measures the clock power and the total
power (its ``clock_power_mw`` and ``power_mw``), and both bounds are goals of
the sign-off configuration.

Routing
~~~~~~~

Signals are routed on Metal2 to TopMetal1 and clocks on Metal2 to Metal5.
Nothing is routed on TopMetal2. The tracks lie on the cells' grid, 0.48 um in
x and 0.42 um in y on Metal1 to Metal5, and 2.28 um on TopMetal1. The global
router holds back part of each layer for the detailed router:

.. list-table::
   :header-rows: 1

   * - Layer
     - Reduction
     - Use after global routing (run route-01)
   * - Metal2
     - 0.65
     - 57%
   * - Metal3
     - 0.5
     - 54%
   * - Metal4
     - 0.15
     - 21%
   * - Metal5
     - 0.15
     - 21%
   * - TopMetal1
     - 0.15
     - 11%

Metal2 is held back most, because it carries the cells' pin escapes and the
346 Metal2 pins of each store. Metal3 is held back by half, since the strips
block Metal1 to Metal4 and the bands carry the broadcast, stop and BIST trees
on it. With these reductions the global route of run route-01 had no
overflow on any layer, with 3.0 m of wire.

No signal may use Metal4 over an SRAM. The macros' supply pins run upright
on Metal4 across the array, and in run route-01 the detailed router threaded
wires between them over the south store and stalled at about 400 shorts and
spacing faults. The routing stage therefore puts a Metal4 obstruction over
every SRAM, and wires cross the strips on Metal5 and TopMetal1. With the
BIST pins under the west column, detailed routing converged to no marker
(run route-03).

The routing stage lays the TopMetal1 tracks 3.28 um apart, the layer's
minimum width plus its minimum spacing. At the floorplan's 2.28 um pitch two
wires on neighbouring tracks stand 0.64 um apart, and in run route-04 the
wires that cross the south store on TopMetal1 left about 100 spacing faults
that the detailed router was still clearing after 40 iterations.

The SRAMs' LEF abstracts give each pin its gate or diffusion area and the
metal beside the pin, but not the SRAM's inner wires. In the GDS an input's
net reaches the SRAM's gates through those wires, and an output's driver
joins its pin only on a higher metal inside the SRAM, so a net into or out
of an SRAM can break the kit's cumulative antenna rule in the GDS while the
router's antenna check, which reads the abstracts, passes it. Before global
routing the routing stage therefore places an ``sg13g2_antennanp`` beside
each SRAM input pin and beside each cell input that an SRAM output drives,
whatever the route (``flow/scripts/macro_diodes.tcl``): 1,026 and 224 on
``mhd``, 1,308 and 288 on each four-bin block. Only the diodes are
legalized, each on the nearest free site below the pin edge's keep-out,
within 63 um of its pin. The ECO buffers an SRAM output that is over its
capacitance limit, since ``repair_design`` does not, and gives the buffer's
input a diode too.

Antennas are then repaired on the global routes with ``sg13g2_antennanp``
diodes, and again after the ECO's detailed routing in up to three rounds.
The antenna stage (``flow/scripts/antenna.tcl``) then places a diode beside
the cell of every gate that the router's check reads over or within 10 of a
cumulative limit, and routes its net again, in up to three more rounds. The
margin covers what the router's check leaves out and the kit's deck counts:
the gate's own cell pin on Metal1, up to 5.3 in the cell library (pin area
over gate area in the cell LEF).

The block's own antenna check (``make antenna-check``,
``flow/scripts/antenna_check.sh``) runs the kit's antenna deck on the filled
GDS in a run-time copy in which a diode or driver protects a gate only from
the metal that joins it, and holds every gate to the unprotected limit of
200. It reads the SRAMs' own metal and gates. The kit's deck as shipped
counts any diffusion on the net as protection, whatever metal joins it, and
then allows 20,000. ``make signoff`` runs the check on each block, and
``make test`` shows it failing two small layouts (``tests/antenna``), one of
which the kit's deck passes.

The rows are then filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` before
detailed routing, since the kit's decap cells break M1.b beside some cells.

The last step of the ECO draws the block's listed metal patches
(``flow/scripts/patch.tcl``): each adds one rectangle to the wire of the net
on a named macro pin, where the router ended a wire with a jog whose inner
corner the kit's Metal2 space or notch rule (M2.b, 0.21 um, corner to
corner) counts and the router's own rules do not. Before drawing, it checks
that the route still has the point that the patch was drawn for, and the
stage stops if it has not. No block has a patch on its present layout.

Flow targets and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed layout with the kit's extraction rules, which
are nominal, and reads every capacitance scaled by 1.12 at the slow corner
and by 0.88 at the fast corner (the unit line of the parasitics that each
sign-off run writes). The flow does the same. Its placement and global-route
estimates scale the platform's per-layer capacitances by the same factors,
and its extraction writes one SPEF for each corner with the factor in the
unit line. Until this change the flow read the nominal extraction at both
corners, so that its last timing read the stop path 0.49 ns better than
sign-off did on the same database (eco-01 against signoff-02). The ECO
stage times the functional constraints that sign-off reads, not the flow's
constraints with the scan controls released.

Repair holds nets to targets tighter than Liberty's:

.. list-table::
   :header-rows: 1

   * - Target
     - Liberty
     - Flow
     - Reason
   * - data slew, every corner
     - 2.5 ns
     - 1.0 ns
     - a 2.0 ns slew on a clock-gate enable cost about 1 ns of its path
       (signoff-02), and nets near the Liberty limit at placement pass it
       once routed
   * - capacitance, at placement and after the clock tree
     - 0.3 pF on a drive-1 cell
     - 30% in hand
     - BIST broadcast nets buffered with 20% in hand on placement estimates
       came out at up to 432 fF once routed (signoff-02)
   * - capacitance, on the global routes
     - as above
     - 20% in hand
     - the global routes show the detours round the stores
   * - capacitance and slew, on the extraction (ECO stage)
     - as above
     - 10% in hand, 1.0 ns
     - the last repair before sign-off
   * - clock slew at every register clock pin, slow corner
     - 2.5 ns
     - 0.19 ns
     - sign-off holds clock pins to 150 ps at the typical corner, and a
       clock slew at slow is about 1.3 times its typical value (signoff-03
       read 81 ps at typical where the flow read 106 ps at slow), so
       0.19 ns at slow is about 146 ps at typical

A clock leaf over its target gets its driver one size up, or a buffer of its own
at the centroid of the pins over the target, after the tree is built, on the
global routes and again on the extraction. The global routes can read a
leaf well under its extracted slew (0.19 against 0.33 ns at slow in
signoff-04), so the last mend is the one that counts.

The ECO stage works on the routed database with the extraction of both
corners. It repairs slew and capacitance, buffers each load over its own
Liberty limit (an SRAM BIST pin has 0.60 ns), mends clock leaves, shortens
hold delay cells and upsizes drivers on failing setup paths while hold
through them keeps 0.05 ns, and puts a buffer or delay cell before each
endpoint with less than 0.03 ns of hold. The changed nets are routed again
incrementally.

Four-bin derivative
-------------------

``mhd4`` is the same frozen RTL at ``NUM_BINS = 4``, hardened as a second
flat block beside ``mhd`` for receivers that need the wider frequency range.
It has four metric stores and six SRAMs in all. Every requirement holds for
it unchanged: 137.5 MHz at slow with the same uncertainty and derates, hold
at slow and fast, APB at 50 MHz, scan shift at 25 MHz, eight balanced
chains, clock gates on every bin and both sample buffers, at most 540 cycles
per 256-symbol burst, routing on Metal1 to TopMetal1 and a static drop within
3% per rail. ``mhd`` stays as released in 1.1.

Names and configuration
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``mhd``
     - ``mhd4``
   * - top module, LEF macro, Liberty cell, GDS top cell
     - ``mhd``
     - ``mhd4``
   * - top file
     - ``rtl/mhd.sv``
     - ``rtl/mhd4/mhd4.sv``, ``mhd`` at four bins under the name ``mhd4``
   * - design description
     - ``design.json``
     - ``design_mhd4.json``
   * - sign-off configuration
     - ``signoff/mhd.toml``
     - ``signoff/mhd4.toml``
   * - the specification's limits, included by the configuration
     - ``signoff/mhd.limits.toml``
     - ``signoff/mhd4.limits.toml``
   * - feed points for the static drop
     - ``signoff/mhd_power.toml``
     - ``signoff/mhd4_power.toml``
   * - build tree, views
     - ``build/flow``, ``build/views``
     - ``build/mhd4/flow``, ``build/mhd4/views``
   * - test cases
     - ``tests/cases``
     - ``tests/cases4``
   * - ``bist_en``
     - 5 bits
     - 6 bits

Clocks, resets, modes and every other port are those of ``mhd``. The make
variable ``DESIGN`` selects the block (``make DESIGN=mhd4 place``), and
``make signoff`` and ``make test`` build both. The wrapper in the top file
only renames the block, so synthesis takes the four-bin ``mhd`` as the top
and names it ``mhd4`` (``flow/scripts/mhd4_top.tcl``). The netlist's
instance names are then those of ``mhd``, and the constraints, the flow
scripts and the sign-off configuration find the same cells in both blocks.
None of ``mhd``'s RTL files changes, and the merge needs no other logic at
four bins, since it already pairs the bins in two stages at three bins.

Outline
~~~~~~~

The outline was fixed from the frozen four-bin netlist before the first full
pass, by the 56% rule of the section Outline, and the floorplan script holds
it for four stores as it does for three:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mhd``
     - ``mhd4``
   * - standard cells of the synthesized netlist, ABC buffers removed
     - 540,428 um2
     - 699,444 um2
   * - macros
     - 335,796 um2 (five)
     - 428,976 um2 (six)
   * - core, 3:2
     - 1533.12 x 1020.60 um
     - 1736.64 x 1160.46 um (2,015,301 um2)
   * - die
     - 1556.16 x 1035.72 um
     - 1759.68 x 1175.58 um (2,068,645 um2)
   * - scan registers
     - 5,560
     - 7,118

The die is 28% larger than ``mhd``'s. The planned 32,500 placed cells were
set for four bins and six macros, and the four-bin block places about
51,000 (README).

Floorplan
~~~~~~~~~

The floorplan scheme of ``mhd`` holds, with every size derived by the same
rules:

* The four stores form one column of strips, R0, the top strip flush with
  the north core edge. The band under each store is
  (1160.46 - 4 x 118.78) / 4 = 171.34 um, 22% narrower than ``mhd``'s
  221.42 um and above the 130 um minimum.
* The strips start at x = 646.08 um. The west column is 634.56 um wide and
  the east column 317.60 um.
* The sample buffers face each other across the 60.48 um channel at mid
  height of the west edge.
* Keep-outs, the partial blockage west of the strips, the pin edges and
  segments and the power grid are as for ``mhd``. The TopMetal1 straps keep
  their 37.8 um pitch. At about 105 mW (88 mA at 1.2 V) each of the 23
  straps of a net carries about 3.8 mA and drops about 3.7 mV along its
  1,160 um when fed only at its ends, so the block's own drop stays near
  0.3% of the supply.
* The scan registers form eight chains of 889 or 890.

The broadcast register in the west column reaches four bands over the core
height of 1.16 mm, against three over 1.02 mm in ``mhd``. Each bin
registers the broadcast at its input, so the broadcast is a one-cycle path
from one register to one register in each bin, with a full period for about
1.2 mm of wire and its buffers.

Stop budget
~~~~~~~~~~~

The stop register sits at the east edge, next to ``llr_stop``. Its tree
reaches every bin's clock-gate enable and functional SRAM enable, and across
the die to the sample buffers' gates and SRAM enables and the
``s_axis_tready`` register at the west edge, about 1.74 mm away (half the
core height up or down and the core width across). At slow the stop register's
clock-to-output is about 0.5 ns and each buffer level of the tree 0.35 to
0.7 ns. A path to an SRAM enable has 7.27 - 0.22 - 0.65 = 6.40 ns at slow
less its clock's lead on the register, and a clock-gate enable 5.7 ns from
the clock of the register that launches it (Clock tree). On the placed
four-bin block the tree is eight buffers deep, and the farthest SRAM enable,
that of sample buffer 0 at the west edge, is reached at 5.16 ns with ideal
clocks, which leaves 1.24 ns.

Sign-off times the stop tree as any other path, and the flow's report of
each stage (``flow/scripts/report.tcl``) gives its worst slack to the
gate and SRAM enables.

Clock tree and targets
~~~~~~~~~~~~~~~~~~~~~~

The clock tree follows release 1.1's recipe (Clock tree), with a fourth
gated branch for bin 3. The tree builder places bin 3's gate on store 3's
north edge, as it placed bin 2's in ``mhd``, and hangs some of bin 3's
registers there on nets from bin 3's band, across the store. On Metal2 to
Metal5 such a net detours round the store's end (run mhd4-01). Three steps
are added for the four-bin block, and two more for its power and its
spread, selected by its make settings so that ``mhd``'s flow is unchanged:

#. Clocks are routed on Metal4 to TopMetal1. Metal4 and Metal5 have about a
   quarter of Metal2's resistance per micron, so a detour costs less, and
   the global routes then read the arrivals close to the extraction (run
   mhd4-02).
#. A wide leaf whose parent already drives eight loads gets a copy of its
   driver for each half below the driver, and the split repeats until no
   leaf spans more than 150 um or three rounds have passed. Each leaf whose
   parent lies across a store is then taken up its tree to the first
   buffer on its own side of every store, at most four levels up, and
   hangs below that buffer's net through a chain of ``sg13g2_buf_16``, one
   for each level passed over. The leaf sizing then balances the chains
   with the rest.
#. On the global routes, the registers more than 0.1 ns before the median
   leaf are delayed again, and the new nets are routed. The global routes
   show the detours that the placement parasitics leave out.
#. The leaf sizing takes the smallest driver whose registers' latest
   arrival lies within 0.02 ns of the best size's distance from the median
   leaf. Without it, the tree builder's ``sg13g2_buf_16`` stayed on every
   leaf where no other size came nearer, at twice ``sg13g2_buf_8``'s
   internal power, and clock power missed its target (25.06 mW, trial
   mhd4-02 E; 21.56 mW with the step, mhd4-03 V2).
#. The ECO balances the registers again on the extraction, as on every
   block. A leaf whose
   latest register arrives over 0.15 ns after the median register takes
   the larger driver that brings it nearest the median within the flow's
   0.19 ns clock-pin slew target, and every register of a net with a
   register over 0.10 ns before the median goes below a new
   ``sg13g2_buf_2``, ahead of the ECO's hold repair (mhd4-03 E5).

The block's own targets, on top of every target of the requirements, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mhd``
     - ``mhd4``
     - Reason
   * - clk register arrival spread at slow
     - at most 0.25 ns
     - at most 0.30 ns
     - ``mhd`` met 0.25 ns with 0.1 ps in hand (signoff-07), and meets it
       with 0.241 ns after the ECO's clock mends and balancing
       (signoff-14). The four-bin
       die is 13% larger each way, and its tree about 0.2 ns deeper.
   * - clk insertion delay, mean register
     - at most 2.1 ns
     - at most 2.1 ns
     - the gates' enable budget (Stop budget) counts on a lead of about
       1.0 ns
   * - longest routed clk leaf net
     - at most 250 um
     - at most 250 um
     - the leaf slew budget (Clock tree)
   * - hold delay cells
     - at most 1,200
     - at most 1,600
     - scaled by the register count, 7,118 against 5,560
   * - ``power_mw``, typical, workload
     - at most 82 mW
     - at most 105 mW
     - 79.7 mW in signoff-07, scaled by the register count and a fourth store
   * - ``clock_power_mw``, typical, workload
     - at most 20 mW
     - at most 25 mW
     - 18.9 mW in signoff-07, scaled by the register count

The clock report (``flow/scripts/clock_report.tcl``) takes each block's own
targets by the database's block name and prints the margin of each figure.
Sign-off measures both power figures, and each bound is a goal of the
block's sign-off configuration, as is the die area of the frozen outline.

Speed grade ``mhd4_160``
------------------------

``mhd4_160`` is the four-bin block closed at 160 MHz (6.25 ns) and sold at
80 Msymbol/s: one 256-symbol burst every 512 cycles, 3.2 us. It is the same
frozen RTL at ``NUM_BINS = 4`` under its own name, hardened as a third flat
block on ``mhd4``'s outline and pins, so that it takes ``mhd4``'s place in
a chip unchanged. Only the core clock changes: every other target of the
requirements holds as for ``mhd4`` (5% OCV, 220 ps setup and 50 ps hold
uncertainty, hold at slow and fast, APB at 50 MHz, scan shift at 25 MHz,
eight chains, the clock gates, Metal1 to TopMetal1, static drop within 3%
per rail). The port budgets stay the requirements' absolute figures from the
mean clock arrival, since the chip's wires behind them do not get faster.
``mhd`` and ``mhd4`` stay as released in 1.2.1.

Names and configuration
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``mhd4``
     - ``mhd4_160``
   * - top module, LEF macro, Liberty cell, GDS top cell
     - ``mhd4``
     - ``mhd4_160``
   * - top file
     - ``rtl/mhd4/mhd4.sv``
     - ``rtl/mhd4_160/mhd4_160.sv``, ``mhd`` at four bins under the name
       ``mhd4_160``, made the top by ``flow/scripts/grade_top.tcl``
   * - design description
     - ``design_mhd4.json``
     - ``design_mhd4_160.json``: ``mhd4``'s twelve runs and seeds, each with
       ``+period_ns=6.25``
   * - sign-off configuration and limits
     - ``signoff/mhd4.toml``, ``signoff/mhd4.limits.toml``
     - ``signoff/mhd4_160.toml``, ``signoff/mhd4_160.limits.toml``
   * - functional and flow constraints
     - ``constraints/mhd_func.sdc``, ``constraints/mhd_flow.sdc``
     - ``constraints/mhd4_160/mhd_func.sdc``,
       ``constraints/mhd4_160/mhd_flow.sdc``
   * - shift constraints, flow targets
     - ``constraints/mhd_shift.sdc``, ``constraints/mhd_flow_targets.sdc``
     - the same files, which hold no core period
   * - feed points, build tree, views
     - ``signoff/mhd4_power.toml``, ``build/mhd4/``
     - ``signoff/mhd4_160_power.toml`` (equal to ``mhd4``'s),
       ``build/mhd4_160/``
   * - views checks, clock-report targets
     - ``tests/views/``, ``mhd4``'s row
     - ``tests/mhd4_160/`` with the pin check, ``mhd4_160``'s row (equal to
       ``mhd4``'s)
   * - ``power_mw``, ``clock_power_mw`` goals, typical, workload
     - 105 and 25 mW
     - 122 and 29 mW, ``mhd4``'s scaled by 7.2727 / 6.25
   * - cycles per 256-symbol burst
     - at most 540
     - at most 512

The grade's functional file is the released one with 6.25 ns in the clock
and in the three one-period delay bounds (``rst_n``, and the two crossings
between ``clk`` and ``pclk``); every other line is the same.

How the grade reaches the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released SDC files, the RTL and every flow script are inputs of every
stage key of ``mhd`` and ``mhd4``, so none of them changes. The make setting
``DESIGN=mhd4_160`` runs each released stage script through the grade's
session, ``flow/scripts/grade.tcl``: a file that a script reads by
``source``, ``read_sdc``, ``read_verilog`` or ``open`` from
``constraints/`` or ``tests/views/`` is taken from ``constraints/mhd4_160/``
or ``tests/mhd4_160/`` where a file of the same name lies there, and each
such file is named in the stage's log. The grade's stage keys hash the
grade's files and the session. All twelve stage keys of ``mhd`` and of
``mhd4`` were printed before and after the grade was added and are equal.

Synthesis is ``mhd4``'s. ``ABC_AREA = 1`` runs the flow's delay script,
which the period does not reach, so the grade's netlist equals ``mhd4``'s
with the top name mapped (``cmp`` after replacing ``mhd4_160`` by ``mhd4``),
and its starting utilization on the frozen die is ``mhd4``'s 55.99%. The
closure is in the layout.

Same place in the chip
~~~~~~~~~~~~~~~~~~~~~~

The die is ``mhd4``'s frozen 1759.68 x 1175.58 um (the locked
``die_area_um2`` goal), placed by the same floorplan script, and the pins
are placed by the same rules. The views checks of the grade
(``tests/mhd4_160/run.sh``) add a pin check,
``tests/mhd4_160/compare_pins.py``, that compares the grade's abstract with
``views/mhd4.lef``: the die size, the pins' order, and each pin's
direction, use, layers and rectangles must be equal. Antenna figures are
left out, since each block's routing gives its own. The check was seen to
fail on a copy of ``views/mhd4.lef`` with ``apb_addr[0]`` moved by one
Metal2 track (0.48 um), and on ``views/mhd.lef``. The port paths meet the
same absolute budgets as ``mhd4``'s at 6.25 ns (sign-off's slack and
constrained checks, run mhd4_160-01), so no pin had to move; a port path
that missed would be fixed inside the block.

Closure by path class
~~~~~~~~~~~~~~~~~~~~~

The worst setup slack of each path class at slow, at 6.25 ns with scan,
clock gates, 5% OCV and 220 ps of uncertainty, through the flow (run
mhd4_160-01; a class over 1.0 ns reads "> 1"):

.. list-table::
   :header-rows: 1

   * - Class
     - placement, ideal clocks
     - clock tree, placement parasitics
     - global routes, before their repair
     - routed, extracted
     - ECO pass 3, extracted
   * - derotator to branch metric
     - +0.132
     - +0.051
     - -0.995
     - +0.166
     - +0.166
   * - SRAM read into the capture registers
     - -0.108
     - +0.388
     - +0.245
     - +0.348
     - +0.349
   * - stop register to the gates' and SRAMs' enables
     - > 1
     - +0.827
     - -2.131
     - > 1
     - > 1
   * - metric store write word
     - +0.223
     - +0.187
     - -0.286
     - -0.361
     - +0.125
   * - sample buffer write address
     - > 1
     - > 1
     - > 1
     - > 1
     - > 1
   * - ACS loop
     - +0.656
     - +0.612
     - +0.196
     - +0.332
     - +0.528
   * - every path
     - -0.108
     - +0.051
     - -2.131 (-0.71 after the stage's repairs)
     - -0.361
     - +0.125

The plan had estimated about 40 endpoints within 0.4 ns of the worst on
``mhd4``'s routed layout timed at 6.25 ns. Timed so (``mhd4``'s ECO
database and extraction from a build of cf6ceb5, whose layout release
1.2.1 keeps, with the grade's functional constraints), 4 endpoints fail, worst -0.36 ns and TNS -0.54 ns, all in the
store write class, and 7 lie within 0.4 ns of the worst.

What each class needed:

* **SRAM read.** With ideal clocks the SRAM and its capture register share
  one clock edge, and the 5.2 ns access misses by 0.108 ns. The tree clocks
  the stores about 0.7 ns before the mean register (1.44 to 1.57 ns against
  2.215 ns at the tree stage), which gives the read the time it needs and
  leaves the stores' inputs over 1 ns. No change to the SRAM clock offset
  was needed.
* **Derotator to branch metric.** The cones are still mostly size-1
  gates, 24 levels deep, after placement's repair at 6.25 ns, and the class
  kept +0.166 ns once extracted. Its launch arrives about 0.2 ns after its
  capture (2.057 against 1.842 ns for bin 0's worst pair at the tree
  stage), which the class can afford; no clock arrival was set for it.
* **Stop.** The stop tree that the placement's repair built reaches every
  enable with over 0.8 ns at the tree stage and over 1 ns once extracted; no
  repeater plan was needed. The global-route reading of -2.131 ns is that of
  the unrepaired global routes, whose slews the route stage's
  ``repair_design`` mends before detailed routing.
* **Metric store write word.** The only class that missed once
  extracted: from bin 3's ``half_best_low[1]`` through a 28-gate comparison
  chain into the bits of the store's write word (``word9``). On the routed
  database its launch leaf arrived 0.41 ns after the capture registers'
  leaf (2.262 against 1.848 ns), and the capture pin saw a 0.61 ns slew
  from an ``sg13g2_xnor2_1``. The ECO passes sized the chain's gates
  (``sg13g2_nand2_1`` to ``_2``, the repair buffers to ``sg13g2_buf_4`` and
  ``_8``), which took the data arrival from 7.858 to 7.349 ns and the class
  to +0.125 ns.
* **ACS loop** is not among the worst 100 endpoints at any stage.

The global routes read setup 0.76 ns worse than the tree stage, against
0.25 ns for ``mhd4`` at 7.27 ns, and the route stage's own repairs left
-0.71 ns, outside the 5% of the period (0.31 ns) that should be met before
detailed routing. The route was kept, since this flow's global routes read
setup pessimistically (``mhd4``: +0.21 ns at global route, +0.66 ns once
extracted), and the extraction read -0.361 ns with one class missing.

ECO passes
~~~~~~~~~~

The released ECO (``flow/scripts/eco.tcl``) balances the clock leaves on the
extraction, repairs slew, capacitance and fanout, sizes the gates of failing
setup paths and mends hold at both corners, then routes the changed nets and
extracts again. At 6.25 ns its own edits left misses on the new extraction
(mhd4_160-01): setup -0.031 ns, hold -0.109 ns at slow at bin 3's store
inputs behind a leaf driver that it had sized up, and a ninth load on one
new buffer. For the grade only, ``flow/scripts/grade_eco.sh`` runs the same
script again on the last pass's database and extraction, in a folder of its
own, until both modes meet setup, hold and the electrical limits at both
corners, for at most three passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - setup, slow
     - hold, slow
     - hold, fast
     - what it changed
   * - 1 (the released ECO)
     - -0.031
     - -0.109
     - -0.030
     - 111 leaf drivers sized up, 135 buffers for early registers, sizing, 27
       hold cells
   * - 2
     - +0.124
     - -0.055
     - -0.068
     - 19 leaf drivers, 2 buffers, 11 hold cells; the leaf resizes moved bin
       3's arrivals after its hold repair
   * - 3
     - +0.125
     - +0.046
     - +0.031
     - 1 leaf driver, 15 hold cells, 15 nets routed again

The grade's figures against its targets, and ``mhd4``'s beside them, are in
the README (run mhd4_160-01).

Clock spread
~~~~~~~~~~~~

The grade keeps ``mhd4``'s clock targets (Clock tree and targets). On the
layout with the SRAM diodes and the ECO's clock mends (run signoff-14),
its register arrival spread at slow is 0.260 ns, its longest leaf 172 um
and its hold cells 1,084, within them.

The earlier layout of mhd4_160-01 met the leaf (180 um) and hold-cell
(1,135) targets and missed the spread: 0.477 ns against at most 0.30 ns
(sign-off's clock skew read the same), with hold met at every corner and a
port-register skew of 0.210 ns against sign-off's 0.5 ns. The rest of this
section is about that layout.

The late registers lie below tree nets that cross a store. The tree builder
put the first two levels of bin 2's gated tree north of store 2, across it
from bin 2's gate and registers, and seven level-5 buffers of bin 3 in bin
2's band, across store 3 from their leaves. The leaves below them are
already ``sg13g2_buf_16``, so the ECO's leaf sizing cannot bring them to the
median. Moving those buffers beside their loads in the tree stage (run
mhd4_160-02) took bin 2's late bulk away but left the bin early as a whole,
which the balancing then split into two groups, and did not reach the
latest registers (bin 3's leaves two levels below a wide-leaf split at the
die's south edge, and BIST registers below the tree stage's early-register
buffers); the spread fell to 0.466 ns only, and store 2's clock buffer took
ten loads against the limit of eight. The step was not kept.

The cause, read on the extraction of mhd4_160-01, is the route of the
crossing nets rather than the buffers' places. Over a store, Metal1 to
Metal4 are blocked and Metal5 runs east to west, so a clock net that
crosses it from north to south needs TopMetal1, which the store's own
signal crossings fill: bin 2's level-1 net was routed 1,361 um (1,021 um of
Metal5) round store 2's east end to two loads 230 um away, and its loads
saw a 0.24 ns slew, while bin 2's gate net, a short two-pin crossing, went
straight over on TopMetal1 (159 um). The third attempt (run mhd4_160-03)
re-hung, in further ECO passes, each late subtree whose path crosses a
store below the nearest buffer of its tree a level or more above its
parent, through a chain that keeps its depth, with the chain's first buffer
straight across the store where the crossing can't be avoided. A chain
below a clock gate was tried first and made the one-size gate, or the
chain, slower. On pass 2's extraction the spread was 0.293 ns, within the
target; but each pass moved whole branches by 0.1 to 0.2 ns, the released
ECO's hold repair did not catch up within four passes (hold at fast -0.07
ns after pass 4), and the last re-hang was never balanced (0.566 ns at the
end). The step was not kept, and mhd4_160-01's layout stayed the grade's
until the crossing repair laid it out again. The new layout meets the
target; its crossing nets have not been read for detours.
