# Bulldog-ACP

Bulldog-ACP is the ACLR and spectrum-emission-mask engine of a signal analyzer's digital IF ASIC, in
IHP SG13G2 at 140 MHz. It filters the down-converter's complex samples with a 256-branch polyphase
filter, transforms them with a 256-point FFT, stitches bin powers of many tuned segments into a
1,024-point trace in four SRAM banks, and after each sweep reads the trace out with noise-floor
correction, channel powers and emission-mask results. It is one flat block of about 64,000 cells and
ten SRAM macros, built in two outlines from one netlist: revision A, and revision B with a strip of
7% of the height given to the north neighbour.

![Revision A, routed](runs/bulldog_a_routed.png)

Revision A after routing (run 11): SRAM rows along the south and north edges, the back-to-back trace
banks through the middle, TopMetal1 supply straps across the core. Revision B's routed layout is in
`runs/bulldog_b_routed.png`.

## Status

**Release 1.0 is not signed off.** Both revisions are routed to GDS from one scan-inserted netlist,
and the sign-off command passes every check on both but one: the mutants catch 24 to 25 of 30 over
all modules against a bar of 26, which stands in `signoff/pending` after three attempts
(`runs/r09_mutant_proofs.rst`). Both revisions' verdict is SIGNOFF OPEN (runs 11 and 12), and the
release runs with `--release` fail on that item (runs 13 and 14). Revision B's clock tree also misses
the plan's spread budget in the project's own clock check (0.44 ns against 0.30 ns), a project item in
`signoff/pending`; every other project check passes.

The figures below come from the whole sign-off of record, `make signoff` on a clean clone of commit
a215750 with the locked limits beside it (runs 11 and 12, `runs/signoff.csv`), and the project's
checks on the same layouts at commit bc43a48, which changed only the checks (run 11b). Release 1.0
is the hand-off of those layouts. The RTL is frozen at commit 549f474.

| target (specification) | limit | revision A | revision B | from |
|---|---|---|---|---|
| frame latency, last sample to bin 0 | at most 40 cycles, fixed | 31 on every frame | 31 | `bench_frame_latency` |
| throughput | one frame every 512 cycles | 512 | 512 | `bench_frame_cycles` |
| readout pass | about 1,100 cycles | 1,035 | 1,035 | `bench_readout_cycles` |
| setup, 7.142 ns, slow corner, 0.21 ns, 5% OCV (worst mode) | at least 0 | +0.371 ns | +0.243 ns | sign-off `slack`, runs 11, 12 |
| hold, fast corner (worst corner) | at least 0 | +0.104 ns | +0.097 ns | sign-off `slack`, runs 11, 12 |
| port budgets (west 2.9, east 3.2, south 3.6 ns) | met | met | met | sign-off `sdc`, `slack` |
| static IR drop, worst rail | 3% | 0.11% (1.36 mV) | 0.12% (1.40 mV) | sign-off `ir` |
| DRC (the kit's main rules), LVS | clean | 0, clean | 0, clean | sign-off `drc`, `lvs` |
| die area (locked goal) | A 3,150,000, B 2,932,000 um² | 3,149,849 um² | 2,931,637 um² | sign-off `goals` |
| outline, twice as wide as tall (B: 7% strip off the north) | | 2,509.92 x 1,254.96 um | 2,509.92 x 1,168.02 um | floorplan stage |
| utilization | 49% (A), about 55% (B) | 48.86% | 54.14% | `make utilization`, run 11b |
| west, east, south pins of B against A | unmoved | | none moved | `make compare-pins`, `make check-views` |
| clock arrival spread at the flops | 0.30 ns (plan) | 0.184 ns | **0.442 ns, open** | `make clock-skew`, run 11b |
| mutants, all modules / control | 26 of 30 / 14 of 20 | **24 of 30, open** / 16 of 20 | **25 of 30, open** / 16 of 20 | sign-off `mutants` |
| cells | about 33,000 (estimate) | 63,804 synthesized, LANES = 2 | same netlist | sign-off `size` |
| power, sustained workload | | 93.6 mW | 93.3 mW | sign-off `power` |

The same draw of mutants caught 25 of 30 on revision A in run 10: one mutant is set aside only when
its analysis ends in time, and in run 11 the machine also ran the extra DRC rules.

What is not covered: the kit's extra DRC rules and density are not part of the sign-off
configuration, but the extra rules were run once on each final GDS and passed with no marker (runs
15 and 16), while density was not checked; the SRAMs are
black boxes in DRC and LVS; the sign-off `rtl` check rests on random cycles for 609 of 29,977
compare points in the twiddle multipliers. The hand-off views (`make handoff`) are built and
checked, but the IQ capture controller owner's acceptance of revision B's LEF is outside this
repository and has not been given.

## Release 1.0

Release 1.0 is the hand-off of the layouts of runs 11 and 12, built from commit a215750 (RTL frozen
at 549f474). It is not signed off: the release bars fail on the open mutant score (runs 13 and 14,
`runs/r12_release.rst`). To rebuild it as a new user would, on a clean clone with an empty HOME:

    make signoff     # both revisions to GDS, signoff run --record on each, the project's checks
    make handoff     # GDS, LEF, netlist, SDC, Liberty and SPEF of each revision, then their check
    make release     # signoff run --release on both revisions

Each revision's figures of record, what was run and what was not, and the views built are in
`runs/r10_revision_a.rst` and `runs/r11_revision_b.rst`; chip integration reads
`doc/integration.rst`.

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

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and
revision A through scan stitching with the equivalence proof against the RTL, the floorplan checks of
both revisions (with their failing case), the early sign-off of both placed revisions, and the
project's own checks (scan shift, reset from unknown, pin comparison, clock budgets, hand-off views,
with their failing cases).

Other targets: `make synth`, `make place REV=a|b`, `make route REV=a|b` (to GDS, ECO included),
`make signoff` (both revisions to GDS, `signoff run --record` on each, then the project's checks on
the routed layouts), `make release` (`signoff run --release` on both), `make handoff` (GDS, LEF,
netlist, SDC, and Liberty and SPEF for the slow, typical and fast corners of each revision, then
`make check-views`), `make picture REV=a|b`, `make routed-picture REV=a|b`, `make unit-counts`,
`make project-checks`. Build results go to `build/`, which each checkout creates afresh.
