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

The design is **not signed off**. The last complete sign-off figures come
from the whole run on the ECO database of route-05 (signoff-03), and the
first `make signoff` from a clean checkout (commit 565a8d8) met setup, hold,
crossings, DRC of the routing and LVS but left one clock leaf of bin 1 at
273 ps at typical and one SRAM BIST pin over its slew limit. The ECO stage
now mends both (commit 307d324), and a second `make signoff` from a clean
checkout of that commit is the run of record for this README once it has
landed. The kit's global density rules, which hold for a whole chip, stand
in `signoff/pending` (run fill-02).

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock setup, slow corner, 5% OCV, 220 ps uncertainty | 7.2727 ns, slack >= 0 | +0.517 ns (typical +1.97, fast +2.52) | signoff-03 |
| hold, slow and fast, 50 ps uncertainty | slack >= 0 | +0.042 slow, +0.032 fast, both modes | signoff-03 |
| scan shift, 25 MHz, setup | slack >= 0 | +14.25 ns | signoff-03 |
| throughput, 256-symbol bursts | at most 540 cycles | 512 cycles | bench run workload |
| placed size | about 32,500 cells | 42,453 cells (three bins, the nearest of 3 to 6) | signoff-03, synth-bins |
| outline | 3:2 from 56% starting utilization | die 1556.16 x 1035.72 um, frozen | signoff-03 |
| static IR drop, per rail | 3% | 0.17% (2.1 mV) at 90.1 mW | signoff-03 |
| slew, capacitance, fanout | Liberty's limits | met | signoff-03 |
| clock slew at typical | 150 ps | 81 ps | signoff-03 |
| DRC, LVS, antennas, routing | clean | clean without the density rules | signoff-03 |
| metal density | the kit's rules | every 800 um window met; **global Metal2 28.3%, Metal3 29.9%, Activ 32.9% of 35%, TopMetal2 0%** | fill-02 |

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its vectors; the full RTL and the self-checking
bench; constraints for modes func and shift; the flow from synthesis through
scan stitching, clock tree, routing, a setup, hold and electrical ECO, metal
fill and GDS to the hand-off views; `make signoff`; the scan-shift and
four-state simulations; RTL freeze; the correlation of the flow's timing with
sign-off (runs correlate-01 and route-05).

Open: the kit's global density rules (pending, with the reasons), and the
whole `make signoff` run of commit 307d324 with its record. The committed
views under `views/` were written from a trial build and are rebuilt by
that run.

## Release 1.0

Release 1.0 is not tagged yet: it waits for the `make signoff` run above.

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
