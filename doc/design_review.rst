Design review
=============

The plan was read against the customer's requirements by readers who had no
part in it, and each fault they could show with a concrete case is listed
here with its fix and the test or run that covers it. R1 to R11 come from the
first review, S1 and S2 from a second one, C1 to C8 from a reading of
the clock-tree plan of release 1.1 (specification, Clock tree), M1 to M6
from a reading of the four-bin derivative's plan and its locked limits, and
D1 to D7 from a second reading of that plan as the specification states it
(specification, Four-bin derivative). K1 is a fault of the crossings that
reset cases showed after all three blocks were laid out; its fix is in
release 1.3. The speed grade's findings S1 to S5 have a table of their own,
below. Every bench run named below passes
on the design as it stands, in the CI run of each landing; the clock-tree
and routing runs are named where they have been made.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``llr_stop`` registered again at each bin: the bins advance one cycle
       after the merge froze, so a symbol is lost or three LLRs reach the
       decoder.
     - serious
     - One stop register at the east port drives every enable through
       buffers only (specification, Stop).
     - bench runs ``stop`` and ``short`` (at most two records after the stop
       rises, stream exact); sign-off timing of the stop tree from the port
       register to bin 2's clock-gate enable, which is timed against the
       gate's early clock: -0.52 ns on eco-01 (signoff-02), +0.517 ns on
       eco-03 (signoff-03) and +0.103 ns in the runs of record signoff-05
       and signoff-06 (release 1.0), the worst setup endpoint of the
       block. With release 1.1's tree it is no longer the worst: that is
       an ACS path of bin 2 at +0.754 ns (signoff-07). The
       structure of the stop tree and the clock gates is the plan's; the
       fix is in the flow (correlate-01, route-05).
   * - R2
     - LLR sums compared modulo 256: at penalty 15 on a clean burst a sum of
       163 reads as -93 and the strongest LLRs change sign.
     - serious
     - Forward metrics stored as a distance below the best, backward metrics
       as a signed difference from state 0, sums in 10 bits (specification,
       LLR unit).
     - bench run ``penalty`` (clean full-scale bursts at penalties 11 to 15);
       the model's test against an unwrapped max-log detector.
   * - R3
     - The bit polarity flips at the ring wrap: a carrier drifting from 0 to
       -30 degrees inverts the second half of the burst.
     - serious
     - A polarity bit per state in the forward pass, toggled on a wrap step,
       stored with the metrics and applied to the bit sign; one polarity
       reference for all bins (specification, Add-compare-select).
     - bench run ``wrap`` (drift across the wrap in one bin, carrier midway
       between bins).
   * - R4
     - Unwrapped end metrics added to wrapped maxima: bin 1 wins by 196 where
       bin 0 is 30 better.
     - serious
     - Each bin passes deficits below its own best path; the merge adds the
       unwrapped end metric to those (specification, Merge and output LLR).
     - bench run ``wrap`` with case ``merge`` (end metrics across a multiple
       of 256, less and more than 30 apart).
   * - R5
     - The stop froze the sample input, the crossings and BIST: samples
       lost, APB stalled for hundreds of cycles, BIST failed.
     - serious
     - Only the detection path freezes; ``s_axis_tready`` register and input
       buffer, the crossings and BIST stay live (specification, Stop).
     - bench run ``stop`` (stops during fill, APB access and a BIST
       sequence).
   * - R6
     - A short next burst overwrote the end-of-burst metric while the merge
       still used it.
     - serious
     - Two copies of the end metric by burst parity, carried with each
       deficit, and a 32-cycle minimum from a backward start to the next
       forward start (specification, Review cases).
     - bench run ``short`` (1 behind 8, lengths 1 to 8 back to back, 1 behind
       256).
   * - R7
     - Synthesized and placed cell counts were mixed, and ABC buffers doubled
       the synthesized count.
     - serious
     - Counts reported separately, ABC buffers removed, ``NUM_BINS`` set from
       the placed count.
     - the run records in runs/ (cell counts for each ``NUM_BINS`` tried).
   * - R8
     - The macro column had no vertical margin and no room for five or six
       bins.
     - serious
     - Band height derived from the outline, (H - N x 118.78) / N, with a
       minimum set in the specification's Floorplan and budgets.
     - the floorplan script and the floorplan check in CI.
   * - R9
     - SRAM input hold (up to 1.05 ns at slow) would need about 2,000 delay
       cells.
     - minor
     - Each SRAM clock pin at its clock gate's output, about 1.0 ns ahead of
       its branch's registers; functional ``A_BM`` tied high.
     - the clock-tree and routing runs: on route-05 the metric stores'
       clock pins arrive at 1.32 to 1.58 ns at slow, 0.50 to 0.76 ns ahead
       of the registers' mean (2.08 ns), and the sample buffers' at 2.32 ns,
       0.24 ns behind it. cts-03 needed 371 of its 1,453 hold buffers at
       SRAM inputs, mostly BIST and address pins. The fix holds only in part;
       hold at the SRAM pins is met with those buffers (worst 0.023 ns at
       slow on route-05, 0.034 ns after the ECO's hold repair). In release
       1.1 each SRAM hangs on a buffer beside its gate: the metric stores'
       clock pins arrive at 1.11 to 1.37 ns at slow (late arrival), 0.34 to
       0.60 ns ahead of the registers' mean (1.71 ns), the sample buffers'
       at 1.78 ns, and the worst hold of the block, +0.026 ns at slow, is an
       SRAM address pin (signoff-07).
   * - R10
     - BIST entry and exit broke the macros' rule on accesses around a change
       of ``A_BIST_EN``.
     - minor
     - Functional ``A_MEN`` held low around the change; ``bist_men`` low in
       the cycle before the change, the cycle of the change and the next
       (interface, BIST port).
     - bench run ``bist`` (entry and exit around functional traffic).
   * - R11
     - A winning-bin bit was constant with four bins.
     - minor
     - The field is clog2(``NUM_BINS``) bits and the burst number fills the
       bits above.
     - sign-off structure check (constant outputs) and the records checked
       in every bench run.
   * - S1
     - A 1-symbol burst directly behind a 256-symbol burst replaces a held
       end metric before the first burst's symbol 0 has left the merge.
     - serious
     - As R6: the metric travels with each deficit, and the 32-cycle minimum
       keeps a third burst from reusing its register while the pipeline
       holds the first.
     - bench run ``short`` (1-symbol bursts behind 256-symbol bursts); the
       sign-off fault ``sequencer_no_gap``, which removes the minimum and
       fails ``short``.
   * - S2
     - ``presetn`` alone clears the crossing's held configuration while the
       core's synchronizer still shows the request, so a burst can start with
       cleared or mixed settings.
     - serious
     - The held words of both crossings have no reset, and the sender reloads
       only when request and acknowledge are both low (specification, Clocks,
       resets and crossings).
     - bench run ``reset_apb`` (``presetn`` alone in mid-traffic) with the
       register file's assertions that a held word never moves while it can
       be copied; the sign-off fault ``config_hold_reset``, which gives the
       word a reset and fails ``reset_apb``; the sign-off crossings check.
       Since release 1.2.1, ``reset_apb`` also runs in test mode, where the
       APB reset follows ``presetn``: registers read and written with
       ``presetn`` high, and a ``presetn`` pulse between two ``pclk`` edges
       that returns them to their reset values.
   * - K1
     - A request raised before or during a reset of the receiving side stays
       up with the word loaded then, and the receiver copies that word first.
       At boot, settings written while ``rst_n`` is held are not used by
       bursts accepted 3 to 15 ``clk`` cycles after its release, which get
       the APB reset values; after ``rst_n`` alone, the settings from before
       the reset; after ``presetn`` alone, ``BURST_COUNT`` reads a count
       about 100 ``pclk`` cycles old.
     - serious
     - Each receiving side completes its first handshake after its own reset
       without copying the word (specification, Clocks, resets and
       crossings). All three blocks are laid out again with it.
     - bench runs ``reset_core`` (the boot, the first sample at edges 4 to
       25 after ``rst_n``, 15 core resets with settings written during
       them) and ``reset_apb`` (status read back to back after ``presetn``),
       both seen to fail on the RTL before the fix at three and four bins;
       the sign-off faults ``config_first_word`` and ``status_first_word``,
       each of which removes the rule on one side and fails the bench;
       sign-off of the new layouts (runs signoff-11 and signoff-12).
   * - C1
     - The tree builder moves the clock gates: bin 2's gate ends on store 2's
       north edge, 340 um from its enable logic, whose nand2_1 then drives
       0.07 pF at 0.63 ns of slew into the block's worst setup endpoint.
     - serious
     - The gates stay where the builder puts them, since holding them
       spread the arrivals over 2.2 ns at global route (cts-06);
       the enable path is repaired for setup at the tree, and its budget is
       in the specification (Clock tree).
     - the tree stage's report through each gate's GATE pin; sign-off
       setup at slow in the run of record (signoff-07).
   * - C2
     - The enable paths have no stated budget, and delaying early
       registers could delay the stop register's clock and shorten them.
     - serious
     - Budget stated (5.7 ns at slow from the launching clock). The stop
       register takes part in the leaf sizing and the early-register step
       like any other, and sign-off times every enable.
     - sign-off setup at slow through every gate's enable (signoff-07).
   * - C3
     - In scan shift pclk is aligned with clk at slow only, and two
       pclk-to-clk synchronizer paths miss hold at fast on a trial tree.
     - serious
     - pclk's delay is kept; the ECO repairs hold on the extraction, and
       sign-off times mode shift at both corners.
     - sign-off hold in mode shift at slow and fast (signoff-07).
   * - C4
     - The flow's clock-slew target of 0.22 ns at slow is 169 ps at typical
       by the specification's own ratio, over the 150 ps limit.
     - serious
     - Target 0.19 ns at slow (Flow targets and correlation); leaves are
       sized for 0.15 ns.
     - sign-off's clock slew at typical (signoff-07).
   * - C5
     - Restoring the partial blockage only after the balancing lets the
       legalizer move the balanced buffers by up to 47 um.
     - minor
     - The blockage is restored and the tree legalized before any
       leaf step.
     - the clock report on the extraction (spread after the last
       legalization, signoff-07).
   * - C6
     - The micro-architecture and the clock-tree plan disagree on the
       SRAM clock lead (1.0 against 0.6 ns), and the lead's cost to SRAM
       setup is not counted.
     - minor
     - Micro-architecture corrected to one buffer below the gate, with
       delay cells for the rest of the hold; the lead's setup cost is in
       the aim's reason.
     - sign-off hold and setup at the SRAM pins, both corners
       (signoff-07).
   * - C7
     - The early-register step delays whole leaves, chains buffers and
       checks no slew.
     - minor
     - Registers on tree nets get leaves of their own before the sizing,
       so the early step takes only the few registers left, and the leaf
       mends after the tree, on the global routes and on the extraction
       check clock-pin slew.
     - the clock report and sign-off's clock slew (signoff-07).
   * - C8
     - The spread aim leaves out the flop's hold time and the derate, and
       the hold-cell and power aims are past figures; clock power is
       checked nowhere.
     - note
     - Reasons given in the specification (Clock tree); both power bounds
       are goals of the sign-off configuration, on sign-off's own figures.
     - sign-off's goals check (signoff-07).
   * - M1
     - Release 1.1's clock and power targets carried to four bins
       unscaled: 7,118 registers and a fourth store give about 102 to
       105 mW and 24 mW on the same recipe, over the 82 and 20 mW goals,
       and the clock report holds every block to 1,200 hold cells.
     - serious
     - ``mhd4``'s own goals in ``signoff/mhd4.toml`` (105 and 25 mW), and
       its own targets in the clock report (0.30 ns, 250 um, 1,600 cells),
       taken by the database's block name.
     - sign-off's goals check and the clock report on ``mhd4`` in the run
       of record signoff-09: power 101.3 mW, clock power 21.8 mW, spread
       0.267 ns, longest leaf 180 um and 1,158 hold cells, all met. Trial
       mhd4-02 E had missed clock power (25.06 mW) and spread (0.350 ns),
       which mhd4-03 closed.
   * - M2
     - A ``NUM_BINS`` switch builds a second macro named ``mhd`` into the
       released block's outputs, and ``make signoff`` never signs off the
       four-bin block.
     - serious
     - ``mhd4`` is a configuration of its own: top file, design name,
       build tree, views, feed points, design description and views checks
       (specification, Names and configuration). ``make test`` and
       ``make signoff`` run both blocks.
     - CI on commit ea38725 and later (both blocks, 6 checks each); the
       clean-checkout ``make signoff`` of both blocks (signoff-09), with
       ``signoff run --release`` on each configuration.
   * - M3
     - Any change to the three-bin netlist's names re-places and re-routes
       ``mhd``, which then fails ``rebuilt`` and ``record``.
     - serious
     - No existing RTL file changes. ``mhd4``'s top file lies outside
       ``mhd``'s keys, and the shared scripts keep ``mhd``'s path, with the
       four-bin steps selected by the block's settings.
     - In signoff-09 (clean checkout of 9999c4d), ``mhd``'s synthesized
       netlist, placed, clock-tree and routed databases and ECO DEF are
       byte-identical to release 1.1's (``cmp``), and its ``record`` check
       passed without re-recording. Its views differ only in the header's
       commit line.
   * - M4
     - The locked cell ceiling of 108,000 admitted 162,000 synthesized
       cells.
     - moderate
     - ``cells = 65000``, twice the planned 32,500, in the locked limits;
       the README records the placed count against 32,500.
     - sign-off's size check on ``mhd4``'s synthesized netlist, 47,261
       cells; 53,845 placed (signoff-09).
   * - M5
     - The outline was left to move with each four-bin netlist.
     - moderate
     - The outline was derived from the frozen netlist before the first
       full pass and is held in the floorplan script; a ``die_area_um2``
       goal in the locked limits binds it, as for ``mhd``.
     - the floorplan check in CI (55.99%, 3:2); the views check of the
       abstract's size against the goal.
   * - M6
     - The stop tree's reach was given as 1.16 mm, the core height; from
       the east edge to the sample buffers and ``s_axis_tready`` at the
       west edge it is 1.74 mm.
     - moderate
     - Stop budget derived for 1.74 mm (specification, Stop budget).
     - the flow's stop report (0.86 ns at the tree, 0.99 ns on the
       extraction in mhd4-01); sign-off setup at slow (+0.663 ns,
       signoff-09).
   * - D1
     - The stop budget quotes only an SRAM enable, while a clock-gate
       enable has 5.7 ns less the gate's lead; with a lead of 1.2 ns and a
       gate far from the stop register the estimate leaves 0.06 ns.
     - serious
     - The budget covers both kinds of endpoint. The flow's stop report
       times the tree to every gate and SRAM enable with the gates'
       early clocks, from the tree stage on.
     - 0.86 ns at the tree and 0.99 ns on the extraction in mhd4-01, to
       the worst of the gate and SRAM enables; sign-off setup at slow
       (+0.663 ns, signoff-09).
   * - D2
     - After scan replacement a 171 um band holds about 84,500 um2 of its
       bin, 67% of its net area, which may push the ACS loop out of it.
     - moderate
     - No change: placement is legal, the global route has no overflow,
       and setup is met.
     - mhd4-01 (+0.787 ns of setup after the ECO); signoff-09
       (+0.663 ns), global routes without overflow.
   * - D3
     - 0.30 ns of spread at slow is 0.13 ns at fast, at the edge of the
       fast-corner hold tolerance, so more pairs need hold cells.
     - moderate
     - No change to the target, which is the plan's: hold is signed off at
       every corner, and the hold cells have their own bound of 1,600.
     - sign-off hold at slow and fast (+0.054 ns at fast, signoff-09);
       the clock report's hold-cell count (1,158).
   * - D4
     - ``mhd4``'s targets drop the insertion-delay aim on which the gates'
       enable budget rests.
     - minor
     - Aim of at most 2.1 ns for the mean register added for both blocks.
     - sign-off's mean clk register arrival at slow (1.846 ns,
       signoff-09).
   * - D5
     - Nothing shows that ``mhd`` rebuilt by the changed scripts is still
       release 1.1.
     - moderate
     - As M3.
     - as M3.
   * - D6
     - The names table gives no limits file for ``mhd4``.
     - minor
     - ``signoff/mhd4.limits.toml`` named in the table; it is locked.
     - ``signoff lock``, in CI.
   * - D7
     - The four-bin cases sit outside ``tests/cases``.
     - note
     - No change: ``tests/cases`` holds the locked three-bin cases
       unchanged, and the generator writes the four-bin set beside it.
     - the model's test that the committed vectors equal the generator's.

Speed grade ``mhd4_160``
------------------------

One reader reviewed the speed grade's plan and its locked limits against
the requirements and release 1.2.1 (specification, Speed grade
``mhd4_160``). Its findings are numbered S1 to S5 here; they are not the
second review's S1 and S2 in the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The new period could reach the flow only through the released SDC
       files, which every stage key of ``mhd`` and ``mhd4`` hashes: editing
       them rebuilds both released blocks, and not editing them repairs the
       grade at 7.27 ns.
     - serious
     - The grade has its own functional and flow constraints
       (``constraints/mhd4_160/``), read in place of the released ones by
       the grade's session (``flow/scripts/grade.tcl``), chosen by
       ``DESIGN=mhd4_160``. No RTL change is part of the grade.
     - all twelve stage keys of both released blocks printed before and
       after the change, equal; ``cmp`` of both released blocks' netlists,
       placed, tree and ECO layouts, rebuilt from 33b613b, against release
       1.2.1's build: equal, and the GDS equal apart from dates (run
       compare-01).
   * - S2
     - Any landing for the grade changes the released views' header line,
       so ``rebuilt`` fails for ``mhd`` and ``mhd4``.
     - moderate
     - The released views are committed again with only that line changed.
     - ``diff`` of the re-committed views: six header lines, 680ac31 to
       9cf9a9d, nothing else; ``rebuilt`` and ``record`` passing for both
       released blocks in a sign-off of the rebuild from 33b613b (SIGNOFF
       PASS, 32 passed each, run compare-01).
   * - S3
     - Synthesis at 6.25 ns would change nothing, and a synthesis that did
       would break the 56% outline rule.
     - moderate
     - Synthesis is ``mhd4``'s; the grade is closed in the layout.
     - ``cmp`` of the grade's netlist with ``mhd4``'s, top name mapped;
       the floorplan check's starting utilization (55.99%, mhd4_160-01).
   * - S4
     - Pins were allowed to move, so the grade would not drop into
       ``mhd4``'s place.
     - serious
     - Pins, layers, shapes and order are ``mhd4``'s exactly.
     - the views check ``compare_pins`` against ``views/mhd4.lef``, seen to
       fail on a pin moved by one track, passing on the grade's abstract
       (360 pins, 404 shapes, mhd4_160-01); the locked die goal.
   * - S5
     - The throughput limit kept 540 cycles, 75.9 Msymbol/s at 6.25 ns.
     - moderate
     - ``bench_burst_cycles`` at most 512 in the grade's locked limits.
     - sign-off's goal on the workload run at 6.25 ns (512 cycles,
       mhd4_160-01).

Mutant survivors
----------------

The bench's answer to each mutant that survived release 1.2's draws (run
signoff-09), or the draws after the crossing repair (run signoff-11), is not
a review finding, but it is listed here with the runs
that cover it. The specification's Mutant survivors table gives each
mutant, its failing line or the argument from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Block, mutant
     - Answer
     - Covered by
   * - ``mhd`` 9
     - test
     - bench run ``reset_core``, test mode (an ``rst_n`` pulse between two
       ``clk`` edges in mid-output); caught in signoff-10.
   * - ``mhd`` 94, 109
     - argument
     - specification, Mutant survivors; both pass the twelve runs when
       applied by hand, with assertions compiled in.
   * - ``mhd4`` 14
     - test
     - bench run ``reset_apb``, test mode (APB accesses with ``presetn``
       high); caught in signoff-10.
   * - ``mhd4`` 19
     - test
     - bench run ``malformed`` (``TRUNC_COUNT`` read up to 40); caught in
       signoff-10.
   * - ``mhd`` 6
     - argument
     - specification, Mutant survivors: an equivalent mutant, whose proof ran
       out of time.
   * - ``mhd4`` 104
     - test
     - bench run ``reset_core`` (ten bursts back to back at 36 cycles each);
       caught in the function checks of the crossing repair.
   * - ``mhd4`` 9, 27, 107
     - argument
     - specification, Mutant survivors; all pass the twelve runs when
       applied by hand, with assertions compiled in.
