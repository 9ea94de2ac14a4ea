# Bulldog-ACP

Bulldog-ACP is the ACLR and spectrum-emission-mask engine of a signal analyzer's digital IF ASIC, in
IHP SG13G2. It filters the down-converter's complex samples with a 256-branch polyphase filter,
transforms them with a 256-point FFT, stitches bin powers of many tuned segments into a 1,024-point
trace in four SRAM banks, and after each sweep reads the trace out with noise-floor correction,
channel powers and emission-mask results. It is one flat block of about 64,000 cells and ten SRAM
macros, built in two outlines from one netlist: revision A, and revision B with a strip of 24 rows
(7.23% of A's height) given to the north neighbour. It comes in two speed grades on the same outlines
and pins, 140 MHz (release 1.5) and 160 MHz (release 2.1).

![Revision A of release 2.1, routed](runs/release_2_1_a.png)

Revision A of release 2.1 after routing (run 71): SRAM rows along the south and north edges, the
back-to-back trace banks through the middle, TopMetal1 supply straps across the core. Revision B's
is in `runs/release_2_1_b.png`, and release 1.5's in `runs/release_1_5_a.png` and
`runs/release_1_5_b.png`.

## Targets and results

The table gives the newest release of each grade in both revisions. Bold marks a miss.

| target (specification or plan) | limit | 1.5 A | 1.5 B | 2.1 A | 2.1 B | from |
|---|---|---|---|---|---|---|
| frame latency, last sample to bin 0 | at most 40 cycles, fixed | 31 | 31 | 31 | 31 | `bench_frame_latency`, run 71 |
| throughput | one frame every 512 cycles | 512 | 512 | 512 | 512 | `bench_frame_cycles`, run 71 |
| readout pass, sustained workload | about 1,100 cycles | 1,035 | 1,035 | 1,034 | 1,034 | `bench_readout_cycles`, run 71 |
| longest readout pass, with the trace, two channels and eight regions | at most 1,100 cycles | 1,039 | 1,039 | 1,038 | 1,038 | the bench's `multipass` run on releases 1.4 and 2.0, whose readout the mend leaves as it is |
| a segment of two full frames leaves the segment before it intact | interface specification | met | met | met | met | bench case `two_frame_segment`, run 71; `make fix-bench-frozen` fails releases 1.4 and 2.0 |
| clock period, `clk` | 140 or 160 MHz | 7.142 ns | 7.142 ns | 6.25 ns | 6.25 ns | the SDC of each grade |
| setup, slow corner, 0.21 ns, 5% OCV (worst mode) | at least 0 | +0.475 ns | +0.591 ns | +0.129 ns | +0.275 ns | sign-off `slack`, run 71 |
| hold, fast corner (worst corner) | at least 0 | +0.095 ns | +0.099 ns | +0.102 ns | +0.100 ns | sign-off `slack`, run 71 |
| port budgets (west 2.9, east 3.2, south 3.6 ns) | met | met | met | met | met | sign-off `sdc`, `slack`, run 71 |
| static IR drop, worst rail | 3% | 0.16% (1.91 mV) | 0.17% (2.08 mV) | 0.13% (1.52 mV) | 0.11% (1.29 mV) | sign-off `ir`, run 71 |
| DRC (the kit's main rules), LVS, antennas | clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | sign-off `drc`, `lvs`, `antenna`, run 71 |
| the kit's extra DRC rules | clean | **not finished** | clean | clean | clean | sign-off `drc` with the extra rules, run 72 |
| north strip of revision B | at least 7% of A's height |  | 24 rows, 7.23% |  | 24 rows, 7.23% | the project's floorplan check, run 71 |
| die area (locked goal) | A 3,150,000, B 2,932,000 um² | 3,149,849 um² | 2,922,149 um² | 3,149,849 um² | 2,922,149 um² | sign-off `goals`, run 71 |
| utilization with the spare cells | 49% (A) and about 55% (B), bands 49.0-51.0 / 54.5-56.5% (1.5) and 49.0-52.5 / 54.5-58.5% (2.1) | 49.79% | 55.45% | 51.05% | 56.75% | the project's utilization check, run 71 |
| pins against release 1.4, B against A | unmoved, but B's north pins one row lower with its edge | 111 of 111 in place | 111 of 111, 21 north pins 3.78 um lower, none moved against A | 111 of 111 in place | 111 of 111, 21 north pins 3.78 um lower, none moved against A | `make grade-project-checks` (run 71) and `grade-handoff` (run 70) |
| clock arrival spread at the flops, latest arrival | 0.30, 2.5 ns (plan) | 0.153, 2.242 ns | 0.162, **2.665 ns, open** | **0.344, 2.545 ns, open** | 0.259, **3.029 ns, open** | `make grade-project-checks`, run 71 |
| SRAMs against their capture flops | within 0.35 ns (1.5), leads of 0.2 to 0.3 ns (2.1) | 0.178 ns | 0.163 ns | **0.132** to 0.286 ns, open | 0.213 to 0.280 ns | the same |
| spare cells, every cell within 200 um of a whole group | met | 199.6 um | 199.9 um | 198.1 um | 199.9 um | the same |
| spare pins that a Via1 on the pin can reach | all (plan) | **3,035 of 3,245** | **3,036 of 3,304** | **3,210 of 3,481** | **2,899 of 3,127** | `make grade-spare-access`, run 71 |
| mutants, all modules / control | 26 of 30 / 14 of 20 | **25 of 30, open** / 16 of 20 | **25 of 30, open** / 16 of 20 | **25 of 30, open** / 15 of 20 | **25 of 30, open** / 15 of 20 | sign-off `mutants`, run 71 |
| cells at synthesis | about 33,000 (estimate), ceiling 66,000 | 63,906 | same netlist | 64,358 | same netlist | sign-off `size`, run 71 |
| power, sustained workload |  | 93.1 mW | 92.4 mW | 109.2 mW | 108.3 mW | sign-off `power`, run 71 |

## Status

**No release is signed off as a whole.** On all four layouts of releases 1.5 and 2.1 the sign-off
command passes every check but the mutant score, which catches 25 of 30 against a bar of 26 and stands
in `signoff/pending` with a reason that starts with `tool:`, because the score follows the machine's
speed and not the design (`runs/r13_mutant_repeats.rst`): all four gave SIGNOFF OPEN in run 71. The
project's checks pass except two, which stand in `signoff/pending` with their figures: spare pins
that a Via1 on the pin cannot reach, on all four layouts (`spare_access_140`, `spare_access_160`),
and the plan's clock budgets on three, the latest arrival of 1.5 B, 2.1 A and 2.1 B over 2.5 ns with
2.1 A's spread of 0.344 ns and one SRAM lead of 0.132 ns (`clock_budgets_140`, `clock_budgets_160`).
So `make signoff` ended with status 2. Sign-off times the reset's bound with the real tree and passes it. The kit's extra
DRC rules passed on 1.5 B, 2.1 A and 2.1 B; on 1.5 A the run had not finished when these figures were written (run 72). The release bars (`make release`) and density were
not run on these layouts, and the SRAMs are black boxes in DRC and LVS.

Both faults that releases 1.5 and 2.1 mend are closed: the bench case `two_frame_segment` passes on
both and fails on releases 1.4 and 2.0 at exactly the 30 trace points of the moved bins, and revision
B's strip is 24 rows, 7.23% of A's height, which the floorplan check holds.

The figures of releases 1.5 and 2.1 come from run 71 at commit 372165c, one `make signoff` with
`--record` on a clean clone with an empty HOME and the locked limits beside it, which built all four
layouts, judged them (`runs/signoff.csv`) and ran the project's checks, and from the hand-off views
of the same layouts (run 70). The runs, causes and fixes are in `runs/r21_segment_sets_and_strip.rst`,
the release notes of every release in `doc/releases.rst`, and chip integration reads
`doc/integration.rst`.

## Releases

- 2.1, from commit 372165c: release 2.0 with the parameter-set hold and revision B's 24-row strip.
- 1.5, from commit 372165c: release 1.4 with the same two corrections, laid out afresh.
- 2.0, RTL frozen at commit 945588b, layouts at commit 4c8dde3: the 160 MHz grade.
- 1.4, commit 5717a04: a mask-failed flag in bit 21 of the status word, made in metal alone.
- 1.3, commit 2bbbb1d: spare-cell groups on release 1.2's layouts, the same function.
- 1.2, commit 76fe4df: functional ECO, a mask region fails when its peak reaches its limit.
- 1.1, commit 76fe4df: revision A as in release 1.0, revision B with a new clock tree.
- 1.0, commit a215750: the hand-off of runs 11 and 12.

Releases 1.0 to 1.4 and 2.0 keep two faults that 1.5 and 2.1 mend: a segment of two full frames lets
the next marker change the previous segment's last stitched bins, and revision B's strip is 23 rows
(6.93%). The RTL, scripts and settings of each release stay frozen. A later change stands as patches
in `eco/`, `grade/` or `fix/`, which make applies to a copy. The ECO, spare and metal-only stages of
releases 1.2 to 1.4, which edit release 1.1's routed databases, are no longer part of the build:
their scripts, patches and make rules stay in `eco/` and `flow/`, and they run, with release 1.1's and
2.0's layouts, at commit 5157429.

## How to rebuild

On a clean clone with an empty HOME:

    make signoff                      # releases 1.5 and 2.1 to GDS, the bank loop's proof, sign-off
                                      # on all four configurations, the project's checks of both grades
    make record                       # the same sign-off runs one at a time with --record
    make REV=a gds                    # release 1.5's revision A to GDS (REV=b, and GRADE=160 for 2.1)
    make grade-handoff                # release 1.5's views, checked, and their pins against release 1.4's
    make GRADE=160 grade-handoff      # the same for release 2.1
    make grade-project-checks         # the project's checks on release 1.5's layouts (GRADE=160 for 2.1)
    make release RELEASE_CONFIGS="bulldog_a bulldog_b"   # release bars, release 1.5

`make signoff` took 66 minutes (3,956 s) in run 71 with two sign-off runs side by side at seven threads
each, and its clone grew to 21 GB under `build/`. `SIGNOFF_SIDE_BY_SIDE=N` runs N sign-off runs at
a time with `SIGNOFF_CORES` threads each, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`
from the same runs. Build results go to `build/`, which each checkout creates afresh.

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and
only its SIGNOFF PASS signs the design off. Synthesis, layout, simulation and equivalence run through
`tools/` (see `tools/README.rst` for the tools, their versions and which one runs each step). KLayout,
OpenROAD (pictures) and Verilator are used as installed, and Python 3 with its standard library for
the model and the checks.

## Commands

`make ci` is the test command, which CI runs through `.ci/run`. It runs the corrected model's tests,
`signoff run --only lock,design,bench,coverage,mutants` on release 1.5, the check that the RTL of
releases 1.4 and 2.0 fails the bench case `two_frame_segment`, and the failing cases of the
project's own checks. For each grade it then runs the design and bench checks of both
configurations, synthesis and revision A through scan stitching with the equivalence proof, both
revisions placed with their spares under the floorplan, strip, scan and utilization targets, the
early sign-off of both, the scan shift, the reset from unknown, the pin comparisons with their
failing cases, and the failing cases of utilization, spare pin access and spare top-up; at 160 MHz
also the bank loop's proof and its failing case. Its mutant step can end either way on the same
commit, as the status above says. A trial of `.ci/run` on a clean clone with an empty HOME at commit 372165c passed in 19 minutes (run 71).

Other targets, each with `GRADE=140` (the default) or `GRADE=160`:

- Sources and function: `make release-src`, `release-model-check`, `grade-function-check`,
  `fix-bench-frozen`, `grade-proof` and `test-grade-proof` (160 MHz).
- Layout: `make synth`, `make place REV=a|b`, `REV=a|b spare_place`, `REV=a|b route_estimate`,
  `REV=a|b route`, `REV=a|b gds`, `REV=a|b spare_top_up`, `REV=a|b picture`, `REV=a|b routed-picture`,
  `REV=a|b path-classes PATH_STAGE=spare_place`, `unit-counts`.
- Checks: `grade-checks` (coverage, utilization, floorplan, strip and scan targets, scan shift),
  `grade-project-checks`, `grade-spare-access`, `release-pins`, `REV=a|b clock-skew`,
  `REV=a test-macro-lead` (160 MHz), `grade-handoff`, and the failing cases `test-check-floorplan`,
  `test-project-checks`, `test-release-pins`, `test-spare-coverage`, `test-spare-access`,
  `test-spare-top-up`, `test-grade-utilization`, `test-check-views`.

## Repository

| folder | content |
|---|---|
| `rtl/`, `tb/`, `model/` | the frozen Verilog of release 1.0 (`bulldog_acp.v` is the top), the self-checking testbench, the reference model |
| `tests/cases/` | generated bench cases and hand-written bad inputs of the project's checks |
| `sdc/`, `flow/` | constraints by mode, and the layout scripts, one a stage, with each grade's and revision's settings |
| `eco/`, `grade/`, `fix/` | the later changes of releases 1.2 to 1.4, of release 2.0 and of releases 1.5 and 2.1, as patches with their make rules |
| `scripts/`, `signoff/` | the project's own checks, and the sign-off configurations with their locked limits |
| `doc/`, `runs/` | plan, interface specification, review, integration and release notes, and the record of runs |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
