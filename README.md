# Limoges-MHD

Limoges-MHD is a multi-bin max-log trellis detector for pi/2-BPSK bursts of up
to 256 symbols, built as one flat hard macro, `mhd`, on IHP SG13G2 at
137.5 MHz. Each bin derotates the burst by its own frequency hypothesis and
runs an eight-state carrier-phase trellis forward and backward. The merge
turns the bins' results into one 6-bit LLR a symbol, sent in reverse symbol
order. The block is built with three bins (`NUM_BINS = 3`) and five SRAM
macros: two 256x16 sample buffers and one 256x64 forward-metric store a bin.
A four-bin derivative, `mhd4`, with six SRAMs and a wider frequency range,
is the same RTL hardened as a second flat block; it is not signed off yet.

![mhd after placement, cells coloured by unit](runs/mhd_units.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/), with the routed layout
([runs/mhd_route.png](runs/mhd_route.png)) and the routed clock trees
([runs/mhd_clock.png](runs/mhd_clock.png)).

## Status

Release 1.1 is the current design: commit 89a069e, whose run of record is
`make signoff` from a clean checkout (run signoff-07), with its views
committed in 744eb9d. On that build, `signoff run signoff/mhd.toml --release`
ended in **SIGNOFF PASS**. Release 1.0 (commit 722c508, run signoff-06) is
signed off as well, and still builds from its commit.

Release 1.1 rebuilds the clk tree inside the bands (specification, Clock
tree). Release 1.0's tree builder had pushed its buffers to the store column's
edges (run cts-06, picture [runs/mhd_clock_1.0.png](runs/mhd_clock_1.0.png)),
and release 1.1's leaves stand among their registers
([runs/mhd_clock.png](runs/mhd_clock.png)). The RTL, the outline, the pins,
the constraints' budgets and the bench are release 1.0's.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock setup, slow corner, 5% OCV, 220 ps uncertainty | 7.2727 ns, slack >= 0 | +0.754 ns (typical +2.43, fast +2.92) | signoff-07 |
| hold, slow and fast, 50 ps uncertainty | slack >= 0 | +0.026 slow, +0.021 typical, +0.022 fast, both modes | signoff-07 |
| APB clock, 50 MHz, 0.6 ns uncertainty | slack >= 0 | met | signoff-07 |
| scan shift, 25 MHz, setup | slack >= 0 | +14.66 ns | signoff-07 |
| throughput, 256-symbol bursts | at most 540 cycles | 512 cycles | signoff-07, bench run workload |
| placed size | about 32,500 cells | 41,044 cells (three bins, the nearest of 3 to 6) | signoff-07, synth-bins |
| outline | frozen 3:2 die | 1556.16 x 1035.72 um, 66.3% of the core in cells | signoff-07 |
| static IR drop, per rail | 3% | 0.09% (1.0 mV) at 79.7 mW | signoff-07 |
| slew, capacitance, fanout | Liberty's limits | met | signoff-07 |
| clock slew at typical | 150 ps | 113 ps | signoff-07 |
| port-register clock spread | 500 ps of the mean | 159 ps | signoff-07 |
| layers | Metal1 to TopMetal1 | no shape on TopMetal2 | signoff-07 |
| DRC, LVS, antennas, routing | clean | clean | signoff-07 |
| metal density | the kit's window rules in the block | every 800 um window met; global minimums left to the chip (integration notes, Layout density) | signoff-07 |
| scan | eight balanced chains | 8 x 695; shift simulation passes on the ECO netlist | signoff-07 |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines, 99.7% branches, 29/30 and 18/20 | signoff-07 |
| four-state check of control outputs after reset | no X | pass | signoff-07 |

Release 1.1's own targets, measured by sign-off where it has the figure and
otherwise by `make clock-report` on the extracted ECO database:

| Figure | Release 1.0 (signoff-06) | Target of 1.1 | Release 1.1 (signoff-07) |
| --- | --- | --- | --- |
| clk register arrival spread at slow, all clk registers | 0.538 ns | at most 0.25 ns | 0.2499 ns (sign-off's clock skew) |
| longest clk leaf net, routed | 851 um | at most 250 um | 228 um |
| hold delay cells in the final netlist | 2,459 | at most 1,200 | 916 |
| clock power, sign-off's `clock_power_mw` | 28.0 mW | at most 20 mW | 18.9 mW |
| power, sign-off's `power_mw`, same workload | 90.0 mW | at most 82 mW | 79.7 mW |
| worst setup and hold slack | +0.103 and +0.012 ns | no worse | +0.754 and +0.021 ns |

Release 1.0's spread, leaf and hold-cell figures are the clock report on its
build (cts-07). The targets quote release 1.0 at 2,433
`sg13g2_dlygate4sd3_1` cells and a longest leaf of 1,330 um, counted another
way. The worst hold slack of every corner lies above release 1.0's worst,
but at typical and fast it is lower than release 1.0's at the same corner
(+0.021 against +0.037 ns, +0.022 against +0.030 ns).

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its vectors; the full RTL and the self-checking
bench; constraints for modes func and shift; the flow from synthesis through
scan stitching, clock tree, routing, a setup, hold and electrical ECO, metal
fill and GDS to the hand-off views, with antenna figures in the LEF abstract;
`make signoff`; the scan-shift and four-state simulations; RTL freeze; the
correlation of the flow's timing with sign-off (runs correlate-01 and
route-05). For `mhd`, `signoff/pending` holds no row; its two rows are
`mhd4`'s.

Not checked by the block: the kit's global density minimums (Activ, Metal2
and Metal3 at 35%, TopMetal2 at 25%), which the chip's fill and TopMetal2
grid must meet; the GDS stage reports the block's densities for that.

Weaknesses that no check fails: the spread meets its target with 0.1 ps in
hand, the worst hold slack is 0.021 ns, and the flow balances the tree on
placement parasitics, which read clock nets that cross a store more briefly
than they route (cts-07). Bin 2's clock gate stands in bin 1's band, where the
tree builder puts it. The mutant survivors of the four-bin draw are at the
bar (26 of 30): two more tests that would catch survivors at four bins are
held back, because this release keeps `mhd`'s bench as released apart from
its parameterization.

## Four-bin derivative `mhd4`, in progress

Release 1.2 adds `mhd4`, the same RTL at four bins with six SRAMs, as a
second flat block beside `mhd` (specification, Four-bin derivative). Its
configuration is the top file `rtl/mhd4/mhd4.sv`, `design_mhd4.json`,
`signoff/mhd4.toml` with the locked `signoff/mhd4.limits.toml`, the
four-bin cases in `tests/cases4` and the frozen outline of
1759.68 x 1175.58 um. `make DESIGN=mhd4 <stage>` builds it under
`build/mhd4`, and `make test` and `make signoff` cover both blocks. `mhd`
stays as released in 1.1: its synthesized netlist and placed database are
byte-identical to release 1.1's on the current flow (CI of ea38725).

`mhd4` is **not signed off**. The clean-checkout `make signoff` of both
blocks on commit 2aa2fb3 (run signoff-08) passed every check of `mhd4` but
`rebuilt` (its views, committed after the run) and the clock power goal,
and gave exactly trial mhd4-02 E's figures. `--release` was not run. Two of
`mhd4`'s targets are missed, as `signoff/pending` lists. In the same run
`mhd`'s netlist and ECO layout were byte-identical to release 1.1's and its
`record` check passed; only the views' header line changed, and the views
are committed again. The figures below are those of trial mhd4-02 E, which ran that flow
from the first pass's placement, with sign-off's timing, electrical, power,
clock and drop checks on its ECO database (no GDS, DRC or LVS, and no
function checks on it; the bench, coverage and mutants pass at four bins in
CI).

| Figure | Target | `mhd` (release 1.1, signoff-07) | `mhd4` (trial mhd4-02 E) |
| --- | --- | --- | --- |
| setup at slow (typical, fast) | slack >= 0 | +0.754 (+2.43, +2.92) ns | +0.694 (+2.42, +2.87) ns |
| hold at slow, typical, fast, both modes | slack >= 0 | +0.026, +0.021, +0.022 ns | +0.164, +0.097, +0.050 ns |
| scan shift setup | slack >= 0 | +14.66 ns | +14.11 ns |
| cycles per 256-symbol burst | at most 540 | 512 | 512 (bench, CI) |
| static drop per rail | within 3% | 0.09% | 0.17% (2.1 mV), own feed points |
| clk register arrival spread at slow | 0.25 ns (`mhd`), 0.30 ns (`mhd4`) | 0.2499 ns | **0.350 ns, missed** |
| longest routed clk leaf net | at most 250 um | 228 um | 201 um (before the ECO) |
| hold delay cells | 1,200 (`mhd`), 1,600 (`mhd4`) | 916 | 1,136 (before the ECO) |
| `power_mw`, typical, workload | 82 (`mhd`), 105 mW (`mhd4`) | 79.7 mW | 104.5 mW |
| `clock_power_mw`, typical, workload | 20 (`mhd`), 25 mW (`mhd4`) | 18.9 mW | **25.06 mW, missed** |
| clock slew at typical | 150 ps | 113 ps | 111 ps |
| die | frozen 3:2 outline | 1556.16 x 1035.72 um | 1759.68 x 1175.58 um |
| cells as placed | planned 32,500 | 41,044 | 50,747 at placement, 53,713 routed (mhd4-01) |

Four recipes missed the spread (mhd4-01 at 0.449 ns, and mhd4-02 A, C and E).
What limits it now are the halves of wide leaves that the split hung one
level deeper in bin 0, and a few early leaves in bin 1. The added clock
buffers also take the clock power 0.06 mW over its goal. What stays open
for release 1.2: `signoff run --release` on both blocks, and the two missed
targets. Pictures of signoff-08: [runs/mhd4_units.png](runs/mhd4_units.png),
[runs/mhd4_route.png](runs/mhd4_route.png),
[runs/mhd4_clock.png](runs/mhd4_clock.png).

## Releases

Each release is named by the commit whose clean-checkout `make signoff` is
its run of record. The views that this run built are committed after it.

| Release | Commit | Views | Run | Verdict | Spread | Longest leaf | Hold cells | Clock power | Power | Setup, hold |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 722c508 | 87e350e | signoff-06 | SIGNOFF PASS (`--release`) | 0.538 ns | 851 um | 2,459 | 28.0 mW | 90.0 mW | +0.103, +0.012 ns |
| 1.1 | 89a069e | 744eb9d | signoff-07 | SIGNOFF PASS (`--release`) | 0.2499 ns | 228 um | 916 | 18.9 mW | 79.7 mW | +0.754, +0.021 ns |

Each release delivers the RTL, the specification, the model, the bench, the
constraints, the flow that rebuilds every result with `make signoff`, and the
hand-off views (`views/`, and `build/views` after `make views`). Each was
checked by its `make signoff` run, by the integrator checks of the views
(`tests/views`), and by CI (`make test`). To build release 1.0, check out
722c508 and run `make signoff`.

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

runs the model's tests, and for each block, `mhd` and `mhd4` side by side,
the bench with coverage and mutants under `signoff`, the flow through
placement with its constraint checks, the floorplan and scan-chain check,
`signoff run --early` on the placed database, the four-state simulation and
the scan shift through the placed chains. Each block's log is
`build/test_<block>.log`. CI runs the same command, in about 8 minutes on
this machine.

`make signoff` builds everything from a clean checkout to the filled GDS,
the hand-off views and the pictures, and runs the whole sign-off with
`--record`, the gate-level scan-shift simulation of the routed netlist, the
four-state simulation and the clock report, for both blocks side by side
(logs `build/signoff_mhd.log` and `build/signoff_mhd4.log`). Only `mhd4`
records its figures; `mhd`'s record check compares with release 1.1's. It
takes about an hour and a half at eight threads a block.
