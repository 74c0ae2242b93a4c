# Jongsong-QPS

Jongsong-QPS is one multi-stream query pipeline of a data-center analytics
offload chip. It takes tagged 256-bit chunks of eight interleaved streams from
the DMA engine on AXI4-Stream, filters, sorts and aggregates them in a chain of
four identical hardened slices (`qps_slice`), and hands them to the result
writer at one chunk per cycle, 256 Gb/s at 1.0 GHz. Flow control is a stall
vector with one bit per stream. The design is built in ASAP7 as two levels,
the slice and the top `qps_top`, with 25 two-port 128 x 64 register-file
macros in all.

![routed slice](runs/pictures/qps_slice.png)

The slice `qps_slice` is signed off: its whole `signoff` run on the routed
slice of run 07 ends in SIGNOFF PASS (27 checks, `runs/slice_07_refit.rst`),
and its figures are recorded in `runs/signoff.csv`. The top `qps_top`, built
on the signed-off slice's views, is signed off too: its whole run ends in
SIGNOFF PASS (29 checks, among them `levels`, which holds the top to the
slice's passing run on the same GDS and RTL; `runs/top_10_second_pass.rst`).
Both levels meet their IR shares with the slices drawing their own power.
The open items, with their figures and causes, are in `signoff/pending`, and
the runs are in `runs/README.rst`.

RTL freeze is declared at commit `a21be57`. From there on an RTL change needs
a reason from a report, a review or a failing test, written in its commit
(`doc/plan.rst`, RTL freeze).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, functional | 1.0 GHz at SS (0.63 V, 100 C), 30 ps setup and 8 ps hold uncertainty, 5% OCV | slice: setup +4.4 ps, hold +1.1 ps over SS, TT and FF after extraction; top: setup +75.7 ps, hold +6.4 ps, port skew 29.4 ps | slice `signoff run` (run 07); top `signoff run` (run 10) |
| Clock, shift | 100 MHz | slice: setup +9.0 ns, hold +1.1 ps | slice `signoff run` (run 07) |
| Throughput | one chunk per cycle (`bench_chunks_per_kcycle` at least 1000) | 1000 chunks per 1000 cycles over a 2000-cycle window, all eight streams sorting | bench run `+test=workload` under `signoff` (both levels) |
| Size | 24,000 cells per slice, 17,000 in the top, 25 macros | slice 29,493 cells at synthesis (27,695 without buffers and ties), top 5,911; 25 macros | `runs/sizing_01_sort_keys.rst`, `runs/top_02_synthesis.rst` |
| Utilization | slices 54%; top channels at most 12 um | slice 56.1% routed (within the 4 points the project allows); channels 11.90 to 11.98 um | slice `signoff run` (run 07), `scripts/targets.tcl` |
| Vt | SLVT at most 32% of cells | slice 19.6%, top 12.0%, 19.0% of all 148,744 cells | `scripts/targets.tcl` |
| IR drop | at most 3% per rail at 1.25 times peak, shared 0.6% (slice) and 1.8% (top) on the peak workload | slice VDD 0.41%, VSS 0.38%; top VDD 1.34%, VSS 1.61% | slice `signoff run` (run 07); top `signoff run` (run 10); maps in `doc/grid.rst` |
| Stall | sender stopped within 4 cycles on every hop | assertions at every slice port and the `m_axis` check hold in all twelve bench runs | bench under `signoff` |
| Lead cycle | stream decode, stall lookup and free-chunk test in the metadata cycle | by construction of the input stages; no separate measurement | RTL |
| Verification | bench, 90% line and branch coverage, mutants | 12 of 12 runs pass, 100% lines and branches, 29 of 30 and 19 of 20 mutants (top), 29 of 30 and 20 of 20 (slice) | `make ci` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF PASS | `signoff run` of each level |

Figures name the run that made them. The project's own checks ran on the
sign-off outputs of both levels: the four-state reset check (11 of 11), the
scan shift through all 8 slice and 16 top chains (26 of 26), the targets that
`signoff` does not measure (17 of 17), and flat timing across the hierarchy
(11 of 12: hold -2.7 ps at FF at one scan input of the top, listed in
`signoff/pending`). The register file has a
typical-only Liberty view, so its timing and power figures are estimates.
The picture of the routed top is `runs/pictures/qps_top.png`, and the IR maps
of both levels are in `doc/grid.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macro/` holds the model of the register-file macro |
| `model/` | reference model (`qps_ref_pkg.sv`) and the protocol models in Murphi (`model/murphi/`) |
| `tb/` | self-checking top-level testbench and its list of open items |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages, by level |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items |
| `designs/` | design files of both levels for the sign-off tool |
| `scripts/` | the project's own checks and small generators |
| `doc/` | specification (`plan.rst`, `interface.rst`), grid specification, protocol models and the review table |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Tools

The flow needs the tools of the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), `jq`, and the sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS signs a level off. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: lock, design, bench, coverage and mutants on both levels, the slice flow through placement with its floorplan checks, and the early sign-off runs of both levels |
| `make slice-place`, `make top-place` | a level from synthesis through placement |
| `make slice-gds`, `make top-gds` | a level through routing to GDS |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each level and the project's own checks |
| `make model` | the Murphi protocol models (outside CI) |

Every stage writes its database under `build/`, and a stage is redone when
the content of one of its inputs changes.
