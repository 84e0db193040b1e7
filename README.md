# Limoges-MHD

Limoges-MHD is a multi-bin max-log trellis detector for pi/2-BPSK bursts of up
to 256 symbols, built as one flat hard macro, `mhd`, on IHP SG13G2 at
137.5 MHz. Each bin derotates the burst by its own frequency hypothesis and
runs an eight-state carrier-phase trellis forward and backward; the merge
turns the bins' results into one 6-bit LLR a symbol, sent in reverse symbol
order. The block is built with three bins (`NUM_BINS = 3`) and five SRAM
macros: two 256x16 sample buffers and one 256x64 forward-metric store a bin.

![Placed mhd, three bins](runs/mhd_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/).

## Status

The design is **not signed off**. It has been taken through placement; the
clock tree, routing, GDS and the whole sign-off run are open. The figures
below come from commit a094161 and the runs named beside them.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 220 ps setup uncertainty | 7.2727 ns, slack >= 0 | +0.90 ns worst setup slack, ideal clocks | place-03 |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | -0.76 ns before the clock tree, not repaired | place-03 |
| scan shift, 25 MHz | slack >= 0 | +15.98 ns | place-03 |
| throughput, 256-symbol bursts | at most 540 cycles | 512 cycles | bench run workload |
| placed size | about 32,500 cells | 37,860 cells (nearest of 3 to 6 bins) | place-03, synth-bins |
| outline | 3:2 from 56% starting utilization | core 1533.12 x 1020.60 um, 56.00% | place-03 |
| bench, coverage, mutants | pass, 90% lines and branches, 26/30 and 14/20 | pass | CI |
| scan chains | eight balanced chains | replaced, not stitched | place-03 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas, routing | clean | not run | |

Closed: the specification, interface and review table, the bit-exact model
and its vectors, the full RTL and the self-checking bench, constraints for
modes func and shift, and the flow through placement with the floorplan and
power grid.

Open: scan stitching, the clock tree, routing, the GDS and hand-off views,
the whole sign-off run, IR drop, the project's scan-shift and four-state
simulations, and RTL freeze.

## Tools

The flow needs OpenROAD, Yosys with its slang front end, OpenROAD-flow-scripts
(`FLOW_HOME`, default /opt/orfs/flow), the IHP SG13G2 kit (`PDK_ROOT`),
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the sign-off
command `signoff`, which judges every check of the block. Only its verdict
SIGNOFF PASS counts as signed off.

## Test

```
make test
```

runs the model's tests, the bench with coverage and mutants under
`signoff`, the flow through placement with its constraint checks, the
floorplan check, and `signoff run --early` on the placed database. CI runs
the same command. `make place` builds the placed database alone, and
`NUM_BINS=N` builds another bin count beside it.
