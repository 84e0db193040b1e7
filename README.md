# Limoges-MHD

Limoges-MHD is a multi-bin max-log trellis detector for pi/2-BPSK bursts of up
to 256 symbols, built as one flat hard macro, `mhd`, on IHP SG13G2 at
137.5 MHz. Each bin derotates the burst by its own frequency hypothesis and
runs an eight-state carrier-phase trellis forward and backward. The merge
turns the bins' results into one 6-bit LLR a symbol, sent in reverse symbol
order. The block is built with three bins (`NUM_BINS = 3`) and five SRAM
macros: two 256x16 sample buffers and one 256x64 forward-metric store a bin.

![mhd after placement, cells coloured by unit](runs/mhd_units.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/), with the routed layout
([runs/mhd_route.png](runs/mhd_route.png)) and the clock trees
([runs/mhd_clock.png](runs/mhd_clock.png)).

## Status

Release 1.0 is **signed off**. Its run of record is `make signoff` from a
clean checkout of commit 722c508 (run signoff-06), whose views are committed
in 87e350e. On that build, `signoff run signoff/mhd.toml --release` ended in
**SIGNOFF PASS** (32 checks passed; `frozen` and `levels` not applicable).
Every check of timing, electrical limits, clocks, crossings, equivalence,
gate-level simulation, power, static drop, DRC, LVS, antennas and routing
passes, as do the scan-shift and four-state simulations.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock setup, slow corner, 5% OCV, 220 ps uncertainty | 7.2727 ns, slack >= 0 | +0.103 ns (typical +1.93, fast +2.48) | signoff-06 |
| hold, slow and fast, 50 ps uncertainty | slack >= 0 | +0.012 slow, +0.030 fast, both modes | signoff-06 |
| APB clock, 50 MHz, 0.6 ns uncertainty | slack >= 0 | met | signoff-06 |
| scan shift, 25 MHz, setup | slack >= 0 | +14.21 ns | signoff-06 |
| throughput, 256-symbol bursts | at most 540 cycles | 512 cycles | signoff-06, bench run workload |
| placed size | about 32,500 cells | 42,487 cells (three bins, the nearest of 3 to 6) | signoff-06, synth-bins |
| outline | frozen 3:2 die | 1556.16 x 1035.72 um, 68.8% of the core in cells | signoff-06 |
| static IR drop, per rail | 3% | 0.17% (2.0 mV) at 90.0 mW | signoff-06 |
| slew, capacitance, fanout | Liberty's limits | met | signoff-06 |
| clock slew at typical | 150 ps | 92 ps | signoff-06 |
| port-register clock spread | 500 ps of the mean | 283 ps | signoff-06 |
| layers | Metal1 to TopMetal1 | no shape on TopMetal2 | signoff-06 |
| DRC, LVS, antennas, routing | clean | clean | signoff-06 |
| metal density | the kit's window rules in the block | every 800 um window met; global minimums left to the chip (integration notes, Layout density) | signoff-06 |
| scan | eight balanced chains | 8 x 695; shift simulation passes on the ECO netlist | signoff-06 |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines, 99.7% branches, 29/30 and 18/20 | signoff-06 |
| four-state check of control outputs after reset | no X | pass | signoff-06 |

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its vectors; the full RTL and the self-checking
bench; constraints for modes func and shift; the flow from synthesis through
scan stitching, clock tree, routing, a setup, hold and electrical ECO, metal
fill and GDS to the hand-off views, with antenna figures in the LEF abstract;
`make signoff`; the scan-shift and four-state simulations; RTL freeze; the
correlation of the flow's timing with sign-off (runs correlate-01 and
route-05). `signoff/pending` is empty.

Not checked by the block: the kit's global density minimums (Activ, Metal2
and Metal3 at 35%, TopMetal2 at 25%), which the chip's fill and TopMetal2
grid must meet; the GDS stage reports the block's densities for that.

Weaknesses that no check fails: the worst hold slack is 0.012 ns (SRAM BIST
inputs), the worst setup slack 0.103 ns (the stop path into bin 2's clock-gate
enable), and the clk tree reaches the bands through long leaf nets from buffer
columns beside the store column, so register arrivals spread over 0.54 ns at
slow (signoff-06).

## Releases

Each release is named by the commit whose clean-checkout `make signoff` is
its run of record. The views that this run built are committed after it.

| Release | Commit | Views | Run | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | 722c508 | 87e350e | signoff-06 | SIGNOFF PASS (`--release`) |

Release 1.0 delivers the RTL, the specification, the model, the bench, the
constraints, the flow that rebuilds every result with `make signoff`, and the
hand-off views (`views/`, and `build/views` after `make views`). It was
checked by the `make signoff` run signoff-06, by the integrator checks of the
views (`tests/views`), and by CI (`make test`).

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

runs the model's tests, the bench with coverage and mutants under
`signoff`, the flow through placement with its constraint checks, the
floorplan and scan-chain check, `signoff run --early` on the placed database,
the four-state simulation and the scan shift through the placed chains. CI
runs the same command, in about 7 minutes on this machine.

`make signoff` builds everything from a clean checkout to the filled GDS,
the hand-off views and the pictures, and runs the whole sign-off with
`--record`, the gate-level scan-shift simulation of the routed netlist and the
four-state simulation. It takes about an hour at eight threads. `NUM_BINS=N`
builds another bin count beside the frozen one.
