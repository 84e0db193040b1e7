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

The design is **not signed off**. The run of record is `make signoff` from a
clean checkout of commit c1501ba (run signoff-05), whose views are committed
in 2d6a623. Every check of timing, electrical limits, clocks, crossings,
equivalence, gate-level simulation, power, static drop, LVS, antennas and
routing passes, as do the scan-shift and four-state simulations. The DRC is
clean but for four of the kit's global density rules, which hold for a whole
chip and stand in `signoff/pending` with their figures and causes. The
release run (`signoff run signoff/mhd.toml --release`) therefore cannot pass:
on that run's database and the committed views it gave 31 checks passed,
`rebuilt` and `record` among them, and only `drc` failed, on the four
pending rules (SIGNOFF FAIL, since a release allows nothing open).

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock setup, slow corner, 5% OCV, 220 ps uncertainty | 7.2727 ns, slack >= 0 | +0.103 ns (typical +1.93, fast +2.48) | signoff-05 |
| hold, slow and fast, 50 ps uncertainty | slack >= 0 | +0.012 slow, +0.030 fast, both modes | signoff-05 |
| APB clock, 50 MHz, 0.6 ns uncertainty | slack >= 0 | met | signoff-05 |
| scan shift, 25 MHz, setup | slack >= 0 | +14.21 ns | signoff-05 |
| throughput, 256-symbol bursts | at most 540 cycles | 512 cycles | signoff-05, bench run workload |
| placed size | about 32,500 cells | 42,487 cells (three bins, the nearest of 3 to 6) | signoff-05, synth-bins |
| outline | frozen 3:2 die | 1556.16 x 1035.72 um, 68.8% of the core in cells | signoff-05 |
| static IR drop, per rail | 3% | 0.17% (2.0 mV) at 90.0 mW | signoff-05 |
| slew, capacitance, fanout | Liberty's limits | met | signoff-05 |
| clock slew at typical | 150 ps | 92 ps | signoff-05 |
| port-register clock spread | 500 ps of the mean | 283 ps | signoff-05 |
| layers | Metal1 to TopMetal1 | no shape on TopMetal2 | signoff-05, views-01 |
| DRC, LVS, antennas, routing | clean | clean, but for the global density rules below | signoff-05 |
| metal density | the kit's rules | every 800 um window met; **global Metal2 28.3%, Metal3 29.9%, Activ 32.9% of 35%; TopMetal2 0% of 25%** | fill-02 |
| scan | eight balanced chains | 8 x 695; shift simulation passes on the ECO netlist | signoff-05 |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines, 99.7% branches, 29/30 and 18/20 | signoff-05 |
| four-state check of control outputs after reset | no X | pass | signoff-05 |

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its vectors; the full RTL and the self-checking
bench; constraints for modes func and shift; the flow from synthesis through
scan stitching, clock tree, routing, a setup, hold and electrical ECO, metal
fill and GDS to the hand-off views; `make signoff`; the scan-shift and
four-state simulations; RTL freeze; the correlation of the flow's timing with
sign-off (runs correlate-01 and route-05).

Open, each in `signoff/pending`:

- **Global TopMetal2 density, 0% of 25%.** The requirements keep TopMetal2
  for the chip, so the block draws none. The row's reason starts with
  `tool:`, since the kit's chip-wide rule is judged on the block alone;
  `tests/views/check_gds.py` stands in and holds the block to no TopMetal2
  shape.
- **Global Metal2 and Metal3 density, 28.3% and 29.9% of 35%.** The flow's
  fill (fill-02) meets every 800 um window; a third fill with 1.2 um squares
  reached exactly 35.0% and passed the DRC, but has no margin and is not in
  the flow (fill-03).
- **Global Activ density, 32.9% of 35%.** The flow draws no front-end fill.

Weaknesses that no check fails: the worst hold slack is 0.012 ns (SRAM BIST
inputs), the worst setup slack 0.103 ns (the stop path into bin 2's clock-gate
enable), and the clk tree reaches the bands through long leaf nets from buffer
columns beside the store column, so register arrivals spread over 0.53 ns at
slow.

## Release 1.0

The release is the commit tagged `v1.0`. It delivers the RTL, the
specification, the model, the bench, the constraints, the flow that rebuilds
every result with `make signoff`, and the hand-off views (`views/`, and
`build/views` after `make views`). It was checked by a `make signoff` run from a
clean checkout (signoff-05), by the integrator checks of the views
(`tests/views`, run views-01), and by CI (`make test`). It is **not signed
off**: the kit's global density rules listed above stay open.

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
