# Bulldog-ACP

Bulldog-ACP is the ACLR and spectrum-emission-mask engine of a signal analyzer's digital IF ASIC, in
IHP SG13G2. It filters the down-converter's complex samples with a 256-branch polyphase filter,
transforms them with a 256-point FFT, stitches bin powers of many tuned segments into a 1,024-point
trace in four SRAM banks, and after each sweep reads the trace out with noise-floor correction,
channel powers and emission-mask results. It is one flat block of about 64,000 cells and ten SRAM
macros, built in two outlines from one netlist: revision A, and revision B with a strip of 7% of the
height given to the north neighbour. It comes in two speed grades on the same outlines and pins,
140 MHz for releases 1.0 to 1.4 and 160 MHz for release 2.0.

![Revision A of release 2.0, routed](runs/bulldog_a_160_routed.png)

Revision A of release 2.0 after routing (run 60): SRAM rows along the south and north edges, the
back-to-back trace banks through the middle, TopMetal1 supply straps across the core. Revision B's is
in `runs/bulldog_b_160_routed.png`, and release 1.1's layouts in `runs/bulldog_a_routed.png` and
`runs/bulldog_b_routed.png`.

## Targets and results

The table gives the newest release of each grade in both revisions.

| target (specification or plan) | limit | 1.4 A | 1.4 B | 2.0 A | 2.0 B | from |
|---|---|---|---|---|---|---|
| frame latency, last sample to bin 0 | at most 40 cycles, fixed | 31 | 31 | 31 | 31 | `bench_frame_latency`, runs 40 and 64 |
| throughput | one frame every 512 cycles | 512 | 512 | 512 | 512 | `bench_frame_cycles`, runs 40 and 64 |
| readout pass, sustained workload | about 1,100 cycles | 1,035 | 1,035 | 1,034 | 1,034 | `bench_readout_cycles`, runs 40 and 64 |
| longest readout pass, with the trace, two channels and eight regions | at most 1,100 cycles | 1,039 | 1,039 | 1,038 | 1,038 | the bench's `multipass` run |
| clock period, `clk` | 140 or 160 MHz | 7.142 ns | 7.142 ns | 6.25 ns | 6.25 ns | the SDC of each grade |
| setup, slow corner, 0.21 ns, 5% OCV (worst mode) | at least 0 | +0.371 ns | +0.209 ns | +0.299 ns | +0.289 ns | sign-off `slack`, runs 40 and 64 |
| hold, fast corner (worst corner) | at least 0 | +0.104 ns | +0.096 ns | +0.104 ns | +0.111 ns | sign-off `slack`, runs 40 and 64 |
| port budgets (west 2.9, east 3.2, south 3.6 ns) | met | met | met | met | met | sign-off `sdc`, `slack`, runs 40 and 64 |
| static IR drop, worst rail | 3% | 0.11% (1.36 mV) | 0.14% (1.66 mV) | 0.22% (2.61 mV) | 0.18% (2.22 mV) | sign-off `ir`, runs 40 and 64 |
| DRC (the kit's main rules), LVS, antennas | clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | sign-off `drc`, `lvs`, `antenna`, runs 40 and 64 |
| the kit's extra DRC rules | clean | clean (run 41) | clean (run 42) | clean (run 62) | clean (run 63) | sign-off `drc` with the extra rules |
| die area (locked goal) | A 3,150,000, B 2,932,000 um² | 3,149,849 um² | 2,931,637 um² | 3,149,849 um² | 2,931,637 um² | sign-off `goals`, runs 40 and 64 |
| utilization with the spare cells | 49% (A) and about 55% (B), bands of 49.0 to 52.5% and 54.5 to 58.5% for 2.0 | 49.59% | 54.96% | 50.67% | 56.09% | the project's utilization check, runs 39 and 64 |
| pins unmoved | west, east, south of B as A, and every pin of 2.0 as 1.4 | unchanged, LEF as release 1.3 | none moved against A, LEF as release 1.3 | 111 of 111 at 1.4's places | 111 of 111 at 1.4's places, none moved against A | `make metal-project-checks` and `metal-handoff` (run 39), `make GRADE=160 grade-project-checks` (runs 60 and 64) and `grade-handoff` (run 60) |
| clock arrival spread at the flops, latest arrival | 0.30, 2.5 ns (plan) | 0.188, 2.395 ns | 0.165, 2.379 ns | 0.184, 2.114 ns | 0.251, 2.379 ns | `make metal-project-checks` (run 39), `make GRADE=160 grade-project-checks` (runs 60 and 64) |
| SRAMs' lead over their capture flops (2.0) | 0.2 to 0.3 ns (plan) | | | 0.208 to 0.280 ns | 0.219 to 0.253 ns | the same, runs 60 and 64 |
| spare cells, every cell within 200 um of a whole group | met | 196.0 um | 195.9 um | 197.1 um | 199.4 um | the spare stages' coverage check, runs 39 (release 1.3's groups, which release 1.4 keeps) and 64 |
| mutants, all modules / control | 26 of 30 / 14 of 20 | **25 of 30, open** / 16 of 20 | **25 of 30, open** / 16 of 20 | **25 of 30, open** / 15 of 20 | **25 of 30, open** / 15 of 20 | sign-off `mutants`, runs 40 and 64 |
| cells at synthesis | about 33,000 (estimate), ceiling 66,000 | 63,867 | same netlist | 63,819 | same netlist | sign-off `size`, runs 40 and 64 |
| power, sustained workload | | 93.6 mW | 91.8 mW | 108.6 mW | 106.9 mW | sign-off `power`, runs 40 and 64 |

## Status

**No release is signed off as a whole.** On the layouts of every release the sign-off command passes
every check but the mutant score, which catches 25 of 30 against a bar of 26 and stands in
`signoff/pending` with a reason that starts with `tool:`, because the score follows the machine's
speed and not the design (`runs/r13_mutant_repeats.rst`). In the first `make signoff` over releases
1.1 to 1.4 (run 40), release 1.3's revision B caught 26 of 30 and gave SIGNOFF PASS, so it is signed
off by that run. In run 64, one `make signoff` over all five releases on a clean clone with an empty
HOME, all ten configurations gave SIGNOFF OPEN on the mutant row alone, release 1.3's revision B with
25 of 30 this time, and every figure equalled its record. The same command ran the project's checks
of every layout. They all pass but release 2.0's spare pin access: 268 (A) and 233 (B) spare pins
that a Via1 on the pin cannot reach stand in `signoff/pending`, so the command ended with status 2
(`runs/r20_speed_grade_signoff.rst`). A scratch build that kept other nets' Metal2 off the spare pins
while routing reached all but 8 of B's pins (run 65); it is not in release 2.0's layouts. The release
bars (`make release`, run 66) fail both release 2.0 configurations on the mutant score alone.

The 1.4 columns come from the whole sign-off of run 40 at commit 5717a04, on a clean clone with an
empty HOME and the locked limits beside it (`runs/signoff.csv`), and from the project's checks of run
39 at commit c03e3aa. The 2.0 columns come from run 64 at commit cbfabae, a `make signoff` with
`--record` on a clean clone with an empty HOME and the locked limits beside it, which gave the figures
of run 61 (commit 4c8dde3) and the project's checks of run 60 again on the same layouts, DEF for DEF,
and from the kit's extra DRC rules on run 61's GDS (runs 62 and 63)
(`runs/r20_speed_grade_signoff.rst`). The runs, commits, full tables and gaps of
every release are in `doc/releases.rst`, and chip integration reads `doc/integration.rst`.

## Releases

- 2.0, RTL frozen at commit 945588b, layouts at commit 4c8dde3, one-command sign-off at commit
  cbfabae: the 160 MHz grade on release 1.4's outlines and pins (runs 43 to 66).
- 1.4, commit 5717a04: a mask-failed flag in bit 21 of the status word, made in metal alone.
- 1.3, commit 2bbbb1d: spare-cell groups on release 1.2's layouts, the same function.
- 1.2, commit 76fe4df: functional ECO, a mask region fails when its peak reaches its limit.
- 1.1, commit 76fe4df: revision A as in release 1.0, revision B with a new clock tree.
- 1.0, commit a215750: the hand-off of runs 11 and 12.

The RTL, scripts and settings of each release stay frozen. A later change stands as patches in
`eco/` or `grade/`, which make applies to a copy. Release notes are in `doc/releases.rst`.

## How to rebuild

On a clean clone with an empty HOME:

    make signoff                      # releases 2.0 and 1.1 to 1.4 to GDS with their proofs, sign-off
                                      # on all ten configurations, the project's checks on all layouts
    make record                       # the same sign-off runs one at a time with --record
    make handoff                      # release 1.1's views of each revision, checked
    make metal-handoff                # the same for release 1.4 (eco-, spare-handoff for 1.2, 1.3)
    make release RELEASE_CONFIGS="bulldog_a_metal bulldog_b_metal"   # release bars, release 1.4
    make GRADE=160 grade-src          # release 2.0's sources, in build/grade/src
    make GRADE=160 REV=a gds          # release 2.0's revision A to GDS (REV=b too)
    make GRADE=160 grade-project-checks   # the project's checks on both release 2.0 layouts
    make GRADE=160 grade-handoff      # release 2.0's views, checked, and their pins against release 1.4's

`make signoff` needs room under `build/`: run 64's clone grew to 41 GB (run 61's stopped when its
disk filled), so allow at least 50 GB. Two runs side by side with seven threads each took just under
three hours. `SIGNOFF_SIDE_BY_SIDE=N` runs N sign-off runs at a time with `SIGNOFF_CORES` threads each, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the same runs. Build results go to `build/`,
which each checkout creates afresh.

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and
only its SIGNOFF PASS signs the design off. Synthesis, layout, simulation and equivalence run through
`tools/` (see `tools/README.rst` for the tools, their versions and which one runs each step). KLayout,
OpenROAD (pictures) and Verilator are used as installed, and Python 3 with its standard library for
the model and the checks.

## Commands

`make ci` is the test command, which CI runs through `.ci/run`. It runs the model's tests,
`signoff run --only lock,design,bench,coverage,mutants`, the design and bench checks of the patched
copies on the ECO, spare and metal configurations, and the failing cases of the project's own checks.
For release 2.0 it runs the design and bench checks on both 160 MHz configurations, synthesis and
revision A through scan stitching with the equivalence proof, both revisions placed with their spares
under the floorplan, scan and utilization targets, the early sign-off of both, the scan shift, the
reset from unknown, the pin comparisons and the bank loop's proof, each check with its failing case,
and the failing cases of the spare pin access count and of the spare groups added after routing.
Its mutant step can end either way on the same commit, as the status above says.

Other targets:

- Layout: `make synth`, `make place REV=a|b`, `make route REV=a|b`, `make handoff`, `make check-views`,
  `make picture REV=a|b`, `make routed-picture REV=a|b`, `make unit-counts`, `make project-checks`,
  `make gate-sinks REV=a|b`.
- Release 1.2: `make eco-src`, `eco-synth`, `eco-bench-patched`, `eco-bench-frozen`,
  `eco-layout-a|b`, `eco-proof-a|b`, `test-eco-proof`, `eco-project-checks`, `eco-handoff`.
- Release 1.3: `make spare-layout-a|b`, `spare-coverage REV=a|b`, `spare-proof-a|b`, `test-spare-proof`,
  `spare-project-checks`, `spare-picture`, `spare-handoff`.
- Release 1.4: `make metal-src`, `metal-synth`, `metal-bench-patched`, `metal-bench-frozen`,
  `metal-layout-a|b`, `metal-proof-a|b`, `test-metal-proof`, `compare-layers REV=a|b`,
  `metal-project-checks`, `metal-picture`, `metal-handoff`.
- Release 2.0, each with `GRADE=160`: `make grade-src`, `grade-model-check`, `grade-function-check`,
  `grade-proof` and `test-grade-proof` (the bank loop's two-cycle paths), `REV=a|b spare_place`,
  `REV=a|b route_estimate` (global-route overflow when placed), `grade-checks` (coverage, utilization,
  floorplan and scan targets, scan shift), `release-pins`, `REV=a|b path-classes PATH_STAGE=spare_place`
  (the worst placed path into each unit and SRAM read), `REV=a|b picture`, `REV=a|b gds`,
  `REV=a|b spare_top_up` (spare groups for cells that the tree's repair left beyond every group),
  `grade-project-checks`, `grade-spare-access` (spare pins that the router can reach),
  `REV=a test-macro-lead`, `grade-handoff`.

## Repository

| folder | content |
|---|---|
| `rtl/`, `tb/`, `model/` | the Verilog (`bulldog_acp.v` is the top), the self-checking testbench, the reference model |
| `tests/cases/` | generated bench cases and hand-written bad inputs of the project's checks |
| `sdc/`, `flow/` | constraints by mode, and the layout scripts, one a stage, with each revision's settings |
| `eco/`, `grade/` | the later changes of releases 1.2 to 1.4 and of release 2.0, as patches with their make rules |
| `scripts/`, `signoff/` | the project's own checks, and the sign-off configurations with their locked limits |
| `doc/`, `runs/` | plan, interface specification, review, integration and release notes, and the record of runs |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool |
