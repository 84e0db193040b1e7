# Limoges-MHD

Limoges-MHD is a multi-bin max-log trellis detector for pi/2-BPSK bursts of up
to 256 symbols, built as one flat hard macro, `mhd`, on IHP SG13G2 at
137.5 MHz. Each bin derotates the burst by its own frequency hypothesis and
runs an eight-state carrier-phase trellis forward and backward. The merge
turns the bins' results into one 6-bit LLR a symbol, sent in reverse symbol
order. The block is built with three bins (`NUM_BINS = 3`) and five SRAM
macros: two 256x16 sample buffers and one 256x64 forward-metric store a bin.
A four-bin derivative, `mhd4`, with six SRAMs and a wider frequency range,
is the same RTL hardened as a second flat block (release 1.2), and
`mhd4_160` is `mhd4` closed at 160 MHz (release 1.3, in progress).

![mhd after placement, cells coloured by unit](runs/mhd_units.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/), with the routed layout
([runs/mhd_route.png](runs/mhd_route.png)) and the routed clock trees
([runs/mhd_clock.png](runs/mhd_clock.png)).

## Status

Release 1.3 is in progress and **not released**. It brings three changes,
and all three blocks are laid out again for them:

- **The crossings' first-word rule.** Each receiving side of the
  configuration and status crossings now completes its first handshake after
  its own reset without copying the word (specification, Clocks, resets and
  crossings; review table, K1). Before, a word loaded before or during that
  reset could be used: at boot, settings written while `rst_n` was held
  reached only bursts accepted about 17 `clk` cycles or more after its
  release, and after `presetn` alone the status registers showed old counts.
  Release 1.2.1 and earlier have that fault. The bench's `reset_core` and
  `reset_apb` runs check both cases and fail on the RTL before the change,
  and two sign-off faults remove the rule on either side.
- **The speed grade `mhd4_160`**, the four-bin block closed at 160 MHz
  (6.25 ns) on `mhd4`'s die and pins (section below).
- **Antenna diodes at the SRAMs.** The SRAMs' LEF abstracts leave out their
  inner wires, so the router's and sign-off's antenna checks do not see
  them, and signoff-13's `mhd4` broke the kit's cumulative antenna rule in
  its GDS on two address nets into bin 0's metric store (ratios 262 and
  252 against 200). Before global routing, every SRAM input pin and every
  cell input that an SRAM output drives now gets an `sg13g2_antennanp`
  beside it, and the ECO's antenna stage places a diode beside every gate
  within 10 of a cumulative limit as the router counts it (specification,
  Routing). The block's own antenna check, `make antenna-check`, runs the
  kit's antenna deck on the GDS with each diode or driver counted only from
  the metal that joins it, and `make signoff` runs it on each block.

The layouts are this machine's build at eight threads a block (run
signoff-14): synthesis to the clock tree as in release 1.3's earlier
layouts, the routing stage with the SRAM diodes, and the ECO on each
routed database. The ECO starts with three clock-tree mends on the
extraction (`flow/scripts/clock_eco.tcl`; specification, Clock tree) and
then, on every block, sizes up late leaves and delays early ones there. It
ends with the antenna stage (`flow/scripts/antenna.tcl`), which placed 10,
8 and 13 diodes beside gates that the router's check read within 10 of the
limit, and the patch stage (`flow/scripts/patch.tcl`), which has no patch.
runs/signoff-14.rst says from which commit each stage's scripts ran; each
is 675f963's content or gives the same result. The figures below are from
that run: with each block's views committed, `make record DESIGN=<block>`
(the whole sign-off with `--record`), then `make scan-sim`, `make xcheck`,
`make clock-report` and `make antenna-check`. The views' headers name
675f963, the sources' last commit.

| Target | Limit | `mhd` | `mhd4` | `mhd4_160` |
| --- | --- | --- | --- | --- |
| period | | 7.2727 ns | 7.2727 ns | 6.25 ns |
| setup at slow (typical, fast), 5% OCV, 220 ps uncertainty | slack >= 0 | +0.666 (+2.38, +2.86) ns | +0.747 (+2.35, +2.89) ns | +0.133 (+1.23, +1.81) ns |
| hold at slow, typical, fast, both modes, 50 ps uncertainty | slack >= 0 | +0.072, +0.052, +0.032 ns | +0.127, +0.078, +0.034 ns | +0.188, +0.113, +0.031 ns |
| scan shift setup at slow | slack >= 0 | +14.66 ns | +14.03 ns | +14.25 ns |
| cycles per 256-symbol burst | 540 (512 for `mhd4_160`) | 512 | 512 | 512 |
| `power_mw`, typical, workload | 82, 105, 122 mW | 79.2 mW | 100.7 mW | 116.8 mW |
| `clock_power_mw` | 20, 25, 29 mW | 18.5 mW | 21.1 mW | 24.4 mW |
| static drop per rail | within 3% | 0.09% (1.06 mV) | 0.07% (0.84 mV) | 0.11% (1.34 mV) |
| clk register arrival spread at slow (clock report) | 0.25, 0.30, 0.30 ns | 0.241 ns | 0.284 ns | 0.260 ns |
| longest routed clk leaf net (clock report) | at most 250 um | 225 um | 200 um | 172 um |
| hold delay cells (clock report) | 1,200, 1,600, 1,600 | 1,007 | 1,086 | 1,084 |
| port-register clock skew at slow | at most 0.5 ns | 0.107 ns | 0.188 ns | 0.152 ns |
| clock slew at typical | 150 ps | 103 ps | 104 ps | 120 ps |
| cells as placed | planned 32,500, ceiling 65,000 | 42,247 (35,984 synthesized) | 55,329 (47,244 synthesized) | 55,440 (47,244 synthesized) |
| die, frozen 3:2 outline | | 1556.16 x 1035.72 um | 1759.68 x 1175.58 um | `mhd4`'s, and its 360 pins |
| utilization of the core | | 66.7% | 66.5% | 66.5% |
| bench, line and branch coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100%, 100%, 30/30 and 18/20 | pass, 100%, 100%, 28/30 and 19/20 | pass, 100%, 100%, 28/30 and 19/20 |
| slew, capacitance, fanout; LVS, antennas, routing | clean | clean | clean | clean |
| DRC, the kit's deck | clean | clean | clean | clean |
| antennas in the GDS, SRAMs' inner wires and gates included, each diode or driver counted from the metal that joins it (`make antenna-check`) | every gate under 200 | clean | clean | clean |
| layers | Metal1 to TopMetal1 | no shape on TopMetal2 | the same | the same |
| scan shift through every chain, gate level; four-state check | pass | pass | pass | pass |
| sign-off verdict (signoff-14) | SIGNOFF PASS | SIGNOFF PASS of `make record` (31 passed) | SIGNOFF PASS of `make record` (31 passed) | SIGNOFF PASS of `make record` (31 passed) |

The spread, leaf and hold-cell figures are the clock report on the
extracted ECO database (`make clock-report`), which judges the project's
own clock targets; the spread equals sign-off's clock skew. Pictures of
signoff-14 (the placement pictures are unchanged since signoff-11):
[runs/mhd_route.png](runs/mhd_route.png),
[runs/mhd_clock.png](runs/mhd_clock.png),
[runs/mhd4_units.png](runs/mhd4_units.png),
[runs/mhd4_route.png](runs/mhd4_route.png),
[runs/mhd4_clock.png](runs/mhd4_clock.png),
[runs/mhd4_160_units.png](runs/mhd4_160_units.png),
[runs/mhd4_160_route.png](runs/mhd4_160_route.png),
[runs/mhd4_160_clock.png](runs/mhd4_160_clock.png).

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its vectors; the RTL with the crossing repair and
the self-checking bench with its reset cases; constraints for modes func and
shift; the flow from synthesis through scan, clock tree, routing with the
SRAM diodes, the ECO with its clock-tree mends and its antenna and patch
stages, metal fill and GDS to the hand-off views; the block's own antenna
check of the GDS and its test; the three blocks' layouts with every
sign-off check passed, every clock-report target met and no gate over the
antenna limit in the GDS (run signoff-14); and the scan-shift and
four-state simulations of each.

Open:

- **Release run.** A clean-checkout `make signoff` of the three blocks,
  then `signoff run signoff/<block>.toml --release` on each, has not been
  made for release 1.3. `signoff/pending` is empty.
- `mhd4_160`'s global route read -0.73 ns after the route stage's repairs,
  outside the 5% of the period that should be met before detailed routing;
  the extraction and the grade's ECO closed it.

Not checked by the block: the kit's global density minimums (Activ, Metal2
and Metal3 at 35%, TopMetal2 at 25%), which the chip's fill and TopMetal2
grid must meet; the GDS stage reports the block's densities for that.

Weaknesses that no check fails: three drawn mutants of each four-bin block
and two of `mhd` survive the bench (`mhd` 94 and 109; `mhd4` and
`mhd4_160` 9, 27 and 107), each answered by an argument from the RTL
(specification, Mutant survivors), not by a proof. `mhd`'s mutant 6 is
equivalent; sign-off settled it in signoff-11, signoff-12 and signoff-14,
but on a loaded machine its proof can time out and it then counts as a
survivor, as in signoff-13 (29 of 30). The bench does not reach `TRUNC_COUNT`'s bits 6
and 7 or its wrap, nor `BURST_COUNT` above bit 6. The worst hold slacks are
0.031 ns (`mhd4_160`), 0.032 ns (`mhd`) and 0.034 ns (`mhd4`), all at the
fast corner. `mhd`'s flow balances its tree on
placement parasitics, the four-bin blocks' on the global routes; every
block's ECO mends the tree on the extraction, and then sizes and delays
its leaves there. The clock mends' estimates of
what a change gains are a stage's delay on the old extraction; the clock
report on the new extraction is what judges them. Each new commit of a source
(`rtl`, `constraints`, `flow`, `Makefile`) changes the views' header line,
which names it, so `rebuilt` fails on a build from any other commit than
the one that the committed views name.

The patch stage has no patch: the Metal2 notch at bin 3's metric-store
`A_BIST_BM[2]` that it closed on signoff-13's `mhd4` is not in the new
route, which ends that wire straight on the pin. The router's rules do not
see that kind of notch, and the flow runs no DRC of its own, so a new
layout of any block can show such a marker first in sign-off.

Sign-off's antenna check reads the SRAMs' abstracts and does not see their
inner wires and gates; the project's `make antenna-check` stands in for
that part, and only its run on each block's GDS judges the SRAM nets. The
antenna stage's margin of 10 under each cumulative limit rests on the cell
library's largest Metal1 pin term (5.3); a net that the router's check
reads within that margin of the limit gets a diode whether or not the
kit's deck would fail it.

The flow's earlier ECO patch `runs/mhd4_160-03.patch` (re-hanging late
subtrees across the stores) is not part of the build or CI; it applies to
the flow of commit 9cf9a9d, and its run record says how it was used.

## Four-bin derivative `mhd4`

Release 1.2 adds `mhd4`, the same RTL at four bins with six SRAMs, as a
second flat block beside `mhd` (specification, Four-bin derivative). Its
configuration is the top file `rtl/mhd4/mhd4.sv`, `design_mhd4.json`,
`signoff/mhd4.toml` with the locked `signoff/mhd4.limits.toml`, the
four-bin cases in `tests/cases4` and the frozen outline of
1759.68 x 1175.58 um. `make DESIGN=mhd4 <stage>` builds it under
`build/mhd4`, and `make test` and `make signoff` cover every block.

Its clock recipe is release 1.1's with five steps of its own: clocks on
Metal4 to TopMetal1, wide leaves split under full parents, leaves across a
store re-hung nearer their gate, early registers delayed again on the global
routes, leaf drivers sized for power, and a last balancing on the
extraction in the ECO (specification, Clock tree and targets). The trials
that led there are mhd4-01, mhd4-02 and mhd4-03.

The four-bin block has 7,118 registers and six SRAMs against 5,560 and five,
so its placed count is 70% over the plan's 32,500 (`mhd`: 30%), within the
locked ceiling of 65,000. Its figures are in the Status table above.

## Speed grade `mhd4_160`

`mhd4_160` is `mhd4` at 6.25 ns: the same frozen RTL at four bins under its
own name (`rtl/mhd4_160/mhd4_160.sv`), with `design_mhd4_160.json` (the
bench's twelve runs at `+period_ns=6.25`), `signoff/mhd4_160.toml` with the
locked `signoff/mhd4_160.limits.toml`, its own functional and flow
constraints in `constraints/mhd4_160/`, and `mhd4`'s die, pins, feed
points and clock targets. Its stages run the released scripts through the
grade's session `flow/scripts/grade.tcl`, which reads the grade's
constraints in place of the released ones, so that `mhd`'s and `mhd4`'s
stage keys stay as they were; and its ECO runs the released ECO script up
to three times on the extraction (`flow/scripts/grade_eco.sh`). Its
netlist is `mhd4`'s with the top renamed (`cmp`). Its views checks
(`tests/mhd4_160/run.sh`) add a pin check against `views/mhd4.lef`. The
closure by path class is in the specification and in runs mhd4_160-01
and mhd4_160-02.

The grade's figures are in the Status table above. Its earlier layout, of
commit 9cf9a9d (run mhd4_160-01), missed the spread target after three
attempts (0.477 ns; mhd4_160-01 to -03), because clock nets that cross a
store from north to south detoured round its end. The present layout,
with the ECO's clock mends, meets every clock target (0.260 ns, longest
leaf 172 um; run signoff-14).

## Releases

Each release is named by the commit whose clean-checkout `make signoff` is
its run of record. Up to release 1.2, the views that this run built were
committed after it; release 1.2.1's commit holds its views, and its layout
is release 1.2's (bench and Makefile only).

| Release | Commit | Views | Run | Verdict | Spread | Longest leaf | Hold cells | Clock power | Power | Setup, hold |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 722c508 | 87e350e | signoff-06 | SIGNOFF PASS (`--release`) | 0.538 ns | 851 um | 2,459 | 28.0 mW | 90.0 mW | +0.103, +0.012 ns |
| 1.1 | 89a069e | 744eb9d | signoff-07 | SIGNOFF PASS (`--release`) | 0.2499 ns | 228 um | 916 | 18.9 mW | 79.7 mW | +0.754, +0.021 ns |
| 1.2, `mhd` | 9999c4d | c94beee | signoff-09 | SIGNOFF PASS (`--release`) | 0.2499 ns | 228 um | 916 | 18.9 mW | 79.7 mW | +0.754, +0.021 ns |
| 1.2, `mhd4` | 9999c4d | c94beee | signoff-09 | SIGNOFF PASS (`--release`) | 0.267 ns | 180 um | 1,158 | 21.8 mW | 101.3 mW | +0.663, +0.054 ns |
| 1.2.1, `mhd` | bdb224c | bdb224c | signoff-10 | SIGNOFF PASS (`--release`) | 0.2499 ns | 228 um | 916 | 18.9 mW | 79.7 mW | +0.754, +0.021 ns |
| 1.2.1, `mhd4` | bdb224c | bdb224c | signoff-10 | SIGNOFF PASS (`--release`) | 0.267 ns | 180 um | 1,158 | 21.8 mW | 101.3 mW | +0.663, +0.054 ns |

Each release delivers the RTL, the specification, the model, the bench, the
constraints, the flow that rebuilds every result with `make signoff`, and the
hand-off views (`views/`, and `build/views` after `make views`). Each was
checked by its `make signoff` run, by the integrator checks of the views
(`tests/views`), and by CI (`make test`). To build release 1.0, check out
722c508 and run `make signoff`. Release 1.2 delivers both blocks; its `mhd`
is release 1.1's layout. Every release up to 1.2.1 has the crossing fault
K1 (review table), which release 1.3 mends: a chip that writes its settings
while `rst_n` is held gets the APB reset values in the first short bursts
after the release, unless it waits about 17 `clk` cycles before the first
sample.

## Running the model on a burst

The model in `model/mhd_model.py` is the reference for the RTL, bit for bit.
A burst is a list of (I, Q) pairs of 6-bit signed samples:

```
cd model
python3 -c "
import mhd_model as m
config = m.reset_config(3)
result = m.detect_burst([(10, -3), (-12, 4), (11, 2), (9, -8)], config, 3)
print(result.llrs, result.winner)
"
```

`detect_burst` returns the LLRs in symbol order, the winning bin, each bin's
end-of-burst metric and deficits, and the words of its forward-metric store.
`model/gen_vectors.py` writes the bench's test cases in `tests/cases/`.

## Tools

The flow needs OpenROAD, Yosys with its slang front end, OpenROAD-flow-scripts
(`FLOW_HOME`, default /opt/orfs/flow), the IHP SG13G2 kit (`PDK_ROOT`),
Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`),
ImageMagick, Python 3 with pytest, and the sign-off command `signoff`, which
judges every check of the block. Only its verdict SIGNOFF PASS counts as
signed off.

## Test

```
make test
```

runs the model's tests, the antenna check's own test (`tests/antenna`: it
must fail two small layouts and pass a third), and for each block, `mhd`,
`mhd4` and `mhd4_160`,
at most two at once,
the bench with coverage and mutants under `signoff`, the flow through
placement with its constraint checks, the floorplan and scan-chain check,
`signoff run --early` on the placed database, the four-state simulation and
the scan shift through the placed chains. Each block's log is
`build/test_<block>.log`. CI runs the same command, in about 22 to 35
minutes on this machine for the three blocks (2,017 s for 87951e2 with
sign-off runs beside it, 2,456 s for d57bff9 with one, 1,217 s for
e3babec; 676 s for
bdb224c's two blocks).

`make signoff` builds everything from a clean checkout to the filled GDS,
the hand-off views and the pictures, and runs the whole sign-off, the
gate-level scan-shift simulation of the routed netlist, the four-state
simulation, the clock report and the antenna check, for the three blocks, at most two at
once, a block starting as another ends (logs `build/signoff_<block>.log`). Its `record` check
compares each block's main figures with its row of `runs/signoff.csv`
(within 2%), so a build that moves them fails. It took 84 minutes at
eight threads a block for two blocks (signoff-10); `mhd4_160`'s ECO passes
and DRC (33 minutes) make its part the longest. A block whose clock report
misses a target, or whose antenna check finds a gate over the limit, makes
`make signoff` exit 1. In signoff-14, three blocks side by side at eight
threads each, synthesis to the clock tree took 15 to 40 minutes, the
routing stage 55 to 70, the ECO with its antenna stage about 50 on `mhd`
and 40 on `mhd4`, and the antenna check 17 to 30 minutes a block.

```
make record DESIGN=mhd4
```

writes a block's figures into `runs/signoff.csv` again. Run it by hand only
after a change that moves the figures on purpose (a new flow step, RTL or
constraint), read the change in the file's diff, and commit the file with
that change. CI never records.
