# Songlark-ROPC

Songlark-ROPC is one render output cache slice of a desktop GPU, on ASAP7 at 1.0 GHz. It takes
blended 2x2 quads from four request ports, keeps 4x4-pixel tiles with 4x multisampling (RGBA8)
in four cache banks, blends four pixels a cycle in each bank, and writes tiles back to its L2
slice either reduced (one 512-bit plane, when the four samples of every pixel are equal) or
expanded (four planes). The slice is one hardened partition (`ropc_bank`) placed four times and
a top (`ropc_slice`), with 20 SRAMs in all. The specification is [doc/spec.rst](doc/spec.rst)
and the ports and registers are in [doc/interface.rst](doc/interface.rst).

![The routed slice: four partitions stacked in the middle column, the eviction and tile-state SRAMs in the east strip](doc/img/ropc_slice_routed.png)

The picture is drawn by `flow/scripts/picture.tcl` at `make eco-slice` (run R14) and scaled to
300 pixels wide.

## Status

The design is **not signed off**. The bank partition is: its runs R15 and R18 ended in SIGNOFF
PASS. The top's whole run R19 decided every check and every item passed, among them slack,
clocks, constraints, exceptions, LVS, DRC, routing, equivalence, crossings, IR, bench, coverage,
gate simulation and mutants. Its verdict was nevertheless SIGNOFF FAIL, because four rows of the
pending list, written when R18's timing audit had timed out, no longer had anything under them.
The list is now empty, and the top needs one more whole run (about four and a quarter hours,
239 minutes of it in the timing audit) to end in SIGNOFF PASS. The runs behind
every figure are in [runs/README.rst](runs/README.rst) with their commits. The RTL was frozen at
`4045035`. One change came after the freeze, from a second review of the plan, and touched the
top only (R14; see the specification, RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, uncontended | at most 7 cycles | 4 reduced, 7 expanded or partial | R15 (bank bench) |
| reduced quads a cycle, one bank, any order | at least 1.0 | 1.000 in every run | R15 |
| expanded quads a cycle, one bank | at least 0.25 | 0.250 | R15 |
| quads a cycle, slice, four ports | at least 4.0 | 4.000 | R18 (slice bench) |
| withdrawn 256x128 shape | appears nowhere | none found; the kit set-up stops on a platform that names it | R9 |
| setup at SS, 5% OCV, 30 ps | slack at least 0 | bank +13.3 ps, top +32.0 ps, flat across levels +13.4 ps | R18 (bank), R19, R19 own checks |
| hold at SS and FF, 8 ps | slack at least 0 | bank +7.0 ps (FF), top +8.7 ps (FF), flat +8.7 ps (FF) | R18 (bank), R19, R19 own checks |
| SLVT share at each level | at most 28% | bank 25.2%, top 2.0% (placed netlists) | R19 own checks |
| partition insertion delay and skew | 250 ps and 40 ps | 196 ps and 19 ps | R10 (same layout as R15) |
| top clock to the partition pins | 280 ps | 242 to 264 ps (trunk) | R19 own checks |
| slice insertion delay and skew | 595 ps and 100 ps | 463 ps and 79 ps | R19 own checks |
| top port registers against the mean clock arrival | 5% of the period (50 ps on clk) | 10.1 ps | R19 |
| partition utilization | 54% at RTL freeze | 54.6% after placement and repair | R19 own checks |
| channels between partitions | at most 12 um | 6.48 um | R19 own checks |
| static IR drop, a rail | 3% (1.0% partition, 2.0% top) | bank 0.41%, top 1.72% VDD and 1.25% VSS, 2.13% summed | R18 (bank), R19, R19 own checks |
| cells | 24,000 partition, 15,000 top (estimates) | 26,262 and 32,363 after synthesis | R15, R14 |
| mutants caught | 26 of 30, 14 of 20 control | bank 29 and 20, slice 29 and 19 | R18 (bank), R19 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R18 (bank), R19 |

Figures that rest on the SRAMs rest on typical-only views and are estimates.

Open: one more whole sign-off run of the top, alone on the machine, with the pending list empty,
and `make signoff` through both levels and the own checks in one go (about five and a half
hours). The timing audit took 239 minutes in R19, a minute under the time-out at which R18's was
stopped, so whether patience 8 lifts that time-out is not known. The top's input ports carry
about 4,800 hold delay cells, which R14 traced to the port registers behind their clock gates,
and the skew across the slice is 79 ps of the 100 ps allowed. The three mutants that survive the
sign-off command's check are proved equivalent by `make mutant-proofs`, under assumptions that
the specification lists (Mutant proofs): the skid's through two proofs joined by a written
argument, and the bank's SRAM enable in functional mode only and on two properties of the bank
that no proof here shows (R19).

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
| `make own-checks`, `make own-checks-bad` | the project's own checks after sign-off, and each of them on its bad case |
| `make mutant-proofs` | formal proofs that the surviving mutants change no output (outside CI) |
| `make equiv-bank` | the placed partition netlist proved equal to the RTL |
| `make early-bank`, `make early-slice` | the sign-off command's early checks on each level |
| `make model` | the protocol models (outside CI, needs Debian's `rumur`) |
| `make blend-pixels2` | the bank bench at `BLEND_PIXELS = 2` (outside CI) |

Tools this project needs: the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, `rumur`, and SymbiYosys with Yices for the mutant proofs. The synthesis, layout, equivalence and simulation tools, their versions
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
| `signoff/` | sign-off configurations, the specification's limits and the pending list (none open) |
| `formal/` | formal proofs of the surviving mutants |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
