# Bulldog-ACP

Bulldog-ACP is the ACLR and spectrum-emission-mask engine of a signal analyzer's digital IF ASIC, in
IHP SG13G2 at 140 MHz. It filters the down-converter's complex samples with a 256-branch polyphase
filter, transforms them with a 256-point FFT, stitches bin powers of many tuned segments into a
1,024-point trace in four SRAM banks, and after each sweep reads the trace out with noise-floor
correction, channel powers and emission-mask results. It is one flat block of about 64,000 cells and
ten SRAM macros, built in two outlines from one netlist: revision A, and revision B with a strip of
7% of the height given to the north neighbour.

![Revision A, routed](runs/bulldog_a_routed.png)

Revision A after routing (run 6): SRAM rows along the south and north edges, the back-to-back trace
banks through the middle, TopMetal1 supply straps across the core.

## Status

**Not signed off.** Both revisions are routed to GDS from one scan-inserted netlist, and the
sign-off command passes every check on both but one: the mutants catch 25 of 30 over all modules
against a bar of 26, which stands in `signoff/pending`. Both revisions' verdict is SIGNOFF OPEN
(runs 7 and 8), so the design is not signed off. The RTL is frozen at commit 549f474. Figures below
come from the whole sign-off runs on commit d76a34b (runs 6 to 8 in `runs/runs.rst`, recorded in
`runs/signoff.csv`) and the project's own checks on the same layouts.

| target (specification) | limit | revision A | revision B | from |
|---|---|---|---|---|
| frame latency, last sample to bin 0 | at most 40 cycles, fixed | 31 on every frame | 31 | `bench_frame_latency` |
| throughput | one frame every 512 cycles | 512 | 512 | `bench_frame_cycles` |
| readout pass | about 1,100 cycles | 1,035 | 1,035 | `bench_readout_cycles` |
| setup, 7.142 ns, slow corner, 0.21 ns, 5% OCV | at least 0 | +0.282 ns | +0.238 ns | sign-off `slack` |
| hold, 50 ps, fast corner (worst corner) | at least 0 | +0.103 ns | +0.064 ns | sign-off `slack` |
| port budgets (west 2.9, east 3.2, south 3.6 ns) | met | met | met | sign-off `sdc`, `slack` |
| static IR drop | 3% per rail | 0.12% | 0.16% | sign-off `ir` |
| DRC (main rules), LVS | clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |
| utilization | 49% (A), about 55% (B) | 48.85% | 54.14% | `make utilization` |
| outline, twice as wide as tall (B: 7% strip off the north) | | 2,509.9 x 1,255.0 um | 2,509.9 x 1,168.0 um | floorplan stage |
| west, east, south pins of B against A | unmoved | | 90 compared, none moved | `make compare-pins` |
| clock arrival spread at the flops | 0.30 ns (plan) | 0.179 ns | 0.260 ns | `make clock-skew` |
| cells | about 33,000 (estimate) | 63,804 synthesized, LANES = 2 | same netlist | sign-off `size` |
| power, sustained workload | | 93.8 mW | 95.3 mW | sign-off `power` |

What is not covered: the kit's extra DRC rules and density were not run (the configuration runs the
main rules, as a release of a block this size does); the SRAMs are black boxes in DRC and LVS; the
sign-off `rtl` check rests on 20,000 random cycles for 609 of 29,977 compare points in the twiddle
multipliers; the lock comparison runs only where the locked limits sit beside the checkout, as in CI.
The hand-off views (`make handoff`) are built but not accepted by the north neighbour's owner.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the Verilog, one module per file; `bulldog_acp.v` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/cases/` | generated bench cases and hand-written bad inputs of the project's checks |
| `sdc/` | constraints: `func.sdc`, `shift.sdc` and the flow's own `flow.sdc` |
| `flow/` | the layout scripts, one a stage, and the settings of each revision |
| `scripts/` | the project's own checks and small generators |
| `signoff/` | sign-off configurations of revisions A and B with their locked limits |
| `doc/` | the plan, the interface specification, the review table and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and
only its SIGNOFF PASS signs the design off. Synthesis, layout, simulation and equivalence run through
`tools/` (see `tools/README.rst` for the tools, their versions and which one runs each step). KLayout,
OpenROAD (pictures) and Verilator are used as installed, and Python 3 with its standard library for
the model and the checks.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench`, synthesis and revision A through
scan stitching with the equivalence proof against the RTL, the floorplan checks of both revisions
(with their failing case), the early sign-off of both placed revisions, and the project's own checks
(scan shift, reset from unknown, pin comparison, with their failing cases).

Other targets: `make synth`, `make place REV=a|b`, `make route REV=a|b` (to GDS, ECO included),
`make signoff` (both revisions from a clean checkout, the sign-off command on each, then the
project's checks on the routed layouts), `make handoff` (GDS, LEF, netlist, SDC, and Liberty and SPEF
for the slow, typical and fast corners of each revision), `make picture REV=a|b`, `make unit-counts`,
`make project-checks`. Build results go to `build/`, which each checkout creates afresh.
