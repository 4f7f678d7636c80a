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

The design is **not signed off**. The bank partition passes every check of the sign-off command
but `record`; the top fails the static IR drop limit and is being re-run. Open items are listed
in `signoff/pending` and `tb/pending`, and the runs behind every figure are in
[runs/README.rst](runs/README.rst). The RTL is frozen (see the specification, RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, uncontended | at most 7 cycles | 4 reduced, 7 expanded or partial | R7, bank bench |
| reduced quads a cycle, one bank, any order | at least 1.0 | 1.000 in every run | R7 |
| expanded quads a cycle, one bank | at least 0.25 | 0.250 | R7 |
| quads a cycle, slice, four ports | at least 4.0 | 4.000 | R8, slice bench |
| withdrawn 256x128 shape | appears nowhere | none found | R6, CI |
| setup at SS, 5% OCV, 30 ps | slack at least 0 | bank +14.3 ps, top +3.6 ps | R7, R8 |
| hold at SS and FF, 8 ps | slack at least 0 | bank +4.2 ps (FF), top +9.7 ps (FF) | R7, R8 |
| SLVT share at each level | at most 28% | bank 18.5%, top 0.2% | R7, R8 |
| partition insertion delay and skew | 250 ps and 40 ps | 196 ps and 16 ps | R7 |
| top clock to partition pins | 280 ps | 234 to 244 ps | R8 |
| partition utilization | 54% at RTL freeze | 54.6% after placement and repair | R6 |
| channels between partitions | at most 12 um | 6.5 um | R2 |
| static IR drop | 3% a rail (1.0% partition, 2.0% top) | bank 0.54%; top 4.80% VDD, 3.77% VSS (fails) | R7, R8 |
| cells | 24,000 partition, 15,000 top (estimates) | 26,266 and 32,078 after synthesis | R6 |
| mutants caught | 26 of 30, 14 of 20 control | bank 29 and 20, slice 28 and 18 | R4 |
| coverage | 90% of lines and branches | bank 100% and 98.9%; slice passed | R7, R8 |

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
