# Limoges-MHD

Limoges-MHD is a multi-bin max-log trellis detector for pi/2-BPSK bursts of up
to 256 symbols, built as one flat hard macro, `mhd`, on IHP SG13G2 at
137.5 MHz. Each bin derotates the burst by its own frequency hypothesis and
runs an eight-state carrier-phase trellis forward and backward; the merge
turns the bins' results into one 6-bit LLR a symbol, sent in reverse symbol
order. The block is built with three bins (`NUM_BINS = 3`) and five SRAM
macros: two 256x16 sample buffers and one 256x64 forward-metric store a bin.

![Routed mhd, three bins](runs/mhd_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/).

## Status

The design is **not signed off**. It is routed with no router marker, and the
whole sign-off run on the ECO database (signoff-02) passes 26 checks, DRC,
LVS, antennas, equivalence, gate-level simulation, crossings and the static
drop among them. It misses setup in mode func at the slow corner by 0.52 ns
on the stop tree into one bin's clock-gate enable, slew and capacitance on
BIST broadcast nets, and clock slew at the typical corner on two pins. Each
miss stands in `signoff/pending` with its figure and cause. The RTL and the
outline are frozen. The figures below come from the build of commit 5d41c47
(runs route-03, eco-01 and signoff-02, whose figures are in
`runs/signoff.csv`), with the shift constraints of the following commits,
checked by a timing-only rerun.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| core clock setup, slow corner, 5% OCV, 220 ps uncertainty | 7.2727 ns, slack >= 0 | **-0.52 ns** on 3 endpoints, the stop tree (typical +2.33, fast +2.76) | signoff-02 |
| hold, slow and fast, 50 ps uncertainty | slack >= 0 | +0.084 slow, +0.010 fast, both modes | signoff-02 |
| APB clock, 50 MHz, 0.6 ns uncertainty | slack >= 0 | met | signoff-02 |
| scan shift, 25 MHz, setup | slack >= 0 | +13.38 ns | signoff-02 |
| throughput, 256-symbol bursts | at most 540 cycles | 512 cycles | bench run workload |
| placed size | about 32,500 cells | 41,593 cells (three bins, the nearest of 3 to 6) | signoff-02, synth-bins |
| outline | 3:2 from 56% starting utilization | die 1556.16 x 1035.72 um, core 1533.12 x 1020.60 um, 56.00% | place-03, frozen |
| static IR drop, per rail | 3% | 0.17% (2.1 mV) at 89.5 mW | signoff-02 |
| layers | Metal1 to TopMetal1 | no wire on TopMetal2 | signoff-02 |
| DRC, LVS, antennas, routing | clean | clean | signoff-02 |
| slew, capacitance, fanout | Liberty's limits | **17 BIST nets over 300 fF**, 17 pins over slew | signoff-02 |
| clock slew at typical | 150 ps | **335 ps** on 2 pins | signoff-02 |
| scan | eight balanced chains | 8 chains of 695; shift simulation passes on the routed netlist | route-03 |
| bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines, 99.7% branches, 29/30 and 18/20 | signoff-02 |
| four-state check of control outputs after reset | no X | pass | CI |

Closed: the specification, interface, integration notes and review table;
the bit-exact model and its vectors; the full RTL and the self-checking
bench; constraints for modes func and shift; the flow from synthesis through
scan stitching, clock tree, routing and a setup ECO to GDS and hand-off views
(GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC); `make signoff`; the
scan-shift and four-state simulations; RTL freeze.

Open: the three sign-off misses above. The stop tree's budget in the plan
left out that a clock gate's enable is timed against the gate's own early
clock; the BIST broadcast nets need repair on extracted parasitics; one clock
leaf in bin 1 is too long. The hand-off views under `build/views` were last
written from the route-03 database, before the ECO.

Flat timing across a hierarchy does not apply: the block is flat. The
specification sets no port-register skew or insertion delay beyond the
sign-off command's own clock checks.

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
floorplan and scan-chain check, `signoff run --early` on the placed database,
the four-state simulation and the scan shift through the placed chains. CI
runs the same command. `make signoff` builds everything to GDS and views and
runs the whole sign-off and the project's own simulations; it takes about
two hours. `NUM_BINS=N` builds another bin count beside the frozen one.
