# Songlark-ROPC

Songlark-ROPC is one render output cache slice of a desktop GPU, on ASAP7 at 1.0 GHz. It takes
blended 2x2 quads from four request ports, keeps 4x4-pixel tiles with 4x multisampling (RGBA8)
in four cache banks, blends four pixels a cycle in each bank, and writes tiles back to its L2
slice either reduced (one 512-bit plane, when the four samples of every pixel are equal) or
expanded (four planes). The slice is one hardened partition (`ropc_bank`) placed four times and
a top (`ropc_slice`), with 20 SRAMs in all. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

![The routed slice: four partitions stacked in the middle column, the eviction and tile-state SRAMs in the east strip](doc/img/ropc_slice_routed.png)

The picture is drawn by `flow/scripts/picture.tcl` at `make final-slice` (run R8) and scaled to
300 pixels wide.

## Status

The design is **not signed off**. The bank partition is: its run R12 ended in SIGNOFF PASS. Every
check of the sign-off command has also passed on the top (R11), but no run of the top has yet
ended in SIGNOFF PASS: its last run read a pending list that still held two rows which that run
then cleared, so its verdict was FAIL on that bookkeeping alone. `make signoff` has not yet been run end to end from a clean checkout. The
pending list is empty, since no check fails, and the runs behind every figure are in
[runs/README.rst](runs/README.rst) with their commits. The RTL is frozen at `4045035` (see the
specification, RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, uncontended | at most 7 cycles | 4 reduced, 7 expanded or partial | R9, R10 (bank bench) |
| reduced quads a cycle, one bank, any order | at least 1.0 | 1.000 in every run | R9, R10 |
| expanded quads a cycle, one bank | at least 0.25 | 0.250 | R9, R10 |
| quads a cycle, slice, four ports | at least 4.0 | 4.000 | R9, R11 (slice bench) |
| withdrawn 256x128 shape | appears nowhere | none found; the kit set-up stops on a platform that names it | R9 |
| setup at SS, 5% OCV, 30 ps | slack at least 0 | bank +13.3 ps, top +12.5 ps, flat across levels +7.2 ps | R10, R11, R13 |
| hold at SS and FF, 8 ps | slack at least 0 | bank +7.0 ps (FF), top +9.6 ps (FF), flat +6.7 ps (FF) | R10, R11, R13 |
| SLVT share at each level | at most 28% | bank 18.5%, top 0.2% | R7, R8 |
| partition insertion delay and skew | 250 ps and 40 ps | 196 ps and 19 ps | R10 |
| top clock to the partition pins | 280 ps | 245 to 254 ps (layout of R8) | R8 |
| slice insertion delay and skew | 595 ps and 100 ps | 464 ps and 39 ps (layout of R8) | R8 |
| partition utilization | 54% at RTL freeze | 54.6% after placement and repair | R9 |
| channels between partitions | at most 12 um | 6.48 um | R8 |
| static IR drop, a rail | 3% (1.0% partition, 2.0% top) | bank 0.41%, top 1.72% VDD and 1.25% VSS, 2.13% summed | R10, R11 |
| cells | 24,000 partition, 15,000 top (estimates) | 26,266 and 32,078 after synthesis | R6, R9 |
| mutants caught | 26 of 30, 14 of 20 control | bank 29 and 20, slice 28 and 18 | R4, R9 |
| coverage | 90% of lines and branches | bank 100% and 100%, slice passed | R9, R10 |

Figures that rest on the SRAMs rest on typical-only views and are estimates.

Open: a whole run of the top with the cleaned pending list, `make signoff` from a clean checkout,
a designed clock trunk at the top (the tree builder's tree, rooted at the southwest corner and
balanced on the partition views, is used now), and about 8,850 hold buffers at the top of which
most are one delay cell more than sign-off needs (R11).

## Using the repository

The test command is `make ci` (the same as `.ci/run` without the package installs). Other
targets:

| target | what it does |
|---|---|
| `make bench` | both testbenches through the sign-off command (`lock`, `design`, `bench`) |
| `make place-bank` | partition from RTL through synthesis, floorplan, scan and global placement |
| `make place-slice` | top through placement, with the partition's views |
| `make final-bank`, `make final-slice` | each level through clock tree, routing, fill and GDS |
| `make handoff` | GDS, netlists, SPEF, the partition's LEF and Liberty, and the SDC in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both levels, then the project's own checks |
| `make equiv-bank` | the placed partition netlist proved equal to the RTL |
| `make early-bank`, `make early-slice` | the sign-off command's early checks on each level |
| `make model` | the protocol models (outside CI, needs Debian's `rumur`) |
| `make blend-pixels2` | the bank bench at `BLEND_PIXELS = 2` (outside CI) |

Tools this project needs: the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator and `rumur`. The synthesis, layout, equivalence and simulation tools, their versions
and which one runs each step are in [tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbenches, the reference model, own check benches and bad cases |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | Murphi models of the ordering and write-back protocol and of the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and hooks |
| `scripts/` | kit set-up, own checks, CI |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
