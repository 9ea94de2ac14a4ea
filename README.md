# Bulldog-ACP

Bulldog-ACP is the ACLR and spectrum-emission-mask engine of a signal analyzer's digital IF ASIC, in
IHP SG13G2 at 140 MHz. It filters the down-converter's complex samples with a 256-branch polyphase
filter, transforms them with a 256-point FFT, stitches bin powers of many tuned segments into a
1,024-point trace in four SRAM banks, and after each sweep reads the trace out with noise-floor
correction, channel powers and emission-mask results. It is one flat block of about 64,000 cells and
ten SRAM macros, built in two outlines from one netlist: revision A, and revision B with a strip of
7% of the height given to the north neighbour.

![Revision A after detailed placement](runs/bulldog_a_placed.png)

Revision A after detailed placement (run 4): SRAM rows along the south and north edges, the
back-to-back trace banks through the middle, TopMetal1 straps across the core.

## Status

**Not signed off.** The design is placed in both revisions with positive setup slack at placement;
clock tree, routing, GDS and the whole sign-off run are not done yet. Figures below come from commit
794f45c (runs 4 in runs/runs.rst) and the bench run on that commit.

| target (specification) | limit | measured | where |
|---|---|---|---|
| frame latency, last sample to bin 0 | at most 40 cycles, fixed | 31 cycles on every frame | bench, `bench_frame_latency` |
| throughput | one frame every 512 cycles | 512 | bench, `bench_frame_cycles` |
| readout pass | about 1,100 cycles | 1,035 | bench, `bench_readout_cycles` |
| clock | 7.142 ns, slow corner, 0.21 ns uncertainty, 5% derate | +0.754 ns (A), +0.721 ns (B) at placement | runs/r04_macro_registers.rst |
| hold, fast corner, 50 ps | met | not measured yet | |
| utilization | 49% (A), about 55% (B) | 48.86% (A), 54.14% (B) | runs/r04_macro_registers.rst |
| outline | twice as wide as tall | 2,509.9 x 1,255.0 um (A), 2,509.9 x 1,168.0 um (B) | floorplan stage |
| cells | about 33,000 (estimate), sign-off ceiling 66,000 | 63,814 synthesized, LANES = 2 | doc/plan.rst, Size |
| static IR drop | 3% per rail | not measured yet | |
| west, east, south pins in A and B | unmoved | unmoved, 90 pins compared | `make compare-pins` |
| DRC, LVS | clean | not run yet | |

Open items stand in `signoff/pending` once the whole sign-off has run.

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

Other targets: `make synth`, `make place REV=a|b`, `make picture REV=a|b`, `make unit-counts`,
`make project-checks`. Build results go to `build/`, which each checkout creates afresh.
