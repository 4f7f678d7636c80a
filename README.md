# Songlark-ROPC

Songlark-ROPC is one render output cache slice of a desktop GPU, on ASAP7 at 1.0 GHz. It takes
blended 2x2 quads from four request ports, keeps 4x4-pixel tiles with 4x multisampling (RGBA8)
in four cache banks, blends four pixels a cycle in each bank, and writes tiles back to its L2
slice either reduced (one 512-bit plane, when the four samples of every pixel are equal) or
expanded (four planes). The slice is one hardened partition (`ropc_bank`) placed four times and
a top (`ropc_slice`), with 20 SRAMs in all. The specification is [doc/spec.rst](doc/spec.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst), and the notes for the
team that places the slice are in [doc/integration.rst](doc/integration.rst).

![The routed slice: four partitions stacked in the middle column, the eviction and tile-state SRAMs in the east strip](doc/img/ropc_slice_routed.png)

The picture is drawn by `flow/scripts/picture.tcl` at `make eco-slice` and scaled to 300 pixels
wide (ImageMagick, `convert -resize 300x`). It shows the top of R24, built at `eeab563`, which
is what main builds.

## Status

Release 1.0 (`0e19cdf`, table of releases below) is **signed off** on both levels, and the figures
in the table of targets are its own (R20). Main is the candidate for release 1.1 and is **not
signed off**. It cuts the top's hold delay cells from 5,837 to 4,109 (R22, R23): hold is repaired
at global routing against the reference that sign-off uses, and the scan chains are reordered by
clock gate. The partition's layout is unchanged. Its release run R24 (`make signoff` on a clean
clone of `eeab563`) passed the partition again (SIGNOFF PASS) and 23 checks of the top, DRC, LVS,
slack, IR and power among them, with setup +14.4 ps at SS and hold +4.7 ps at FF. The top's
timing audit, on which the clocks, sdc, constrained and exceptions checks wait, had not ended
when the run had to be stopped, so the top has no verdict and release 1.1 is not made. The
before-and-after table is in R24.

Release 1.0: Run R20 made `make signoff` in one go on a clean clone of
`c1389ac`, with no other sign-off run beside it (its record lists what did run beside it). The flow rebuilt both layouts byte for byte from RTL, and the
sign-off command ended in SIGNOFF PASS on `ropc_bank` (29 checks passed) and then on
`ropc_slice` (30 passed), with the outline at RTL freeze as a goal on die area at both levels.
Every own check passed after them, and `make signoff` ended with `SIGNOFF SUMMARY: PASS after
390 min, both levels and every own check`. Every figure below comes from R20 unless its run
says otherwise. The runs behind every figure are in [runs/README.rst](runs/README.rst) with
their commits. The RTL was frozen at `4045035`, and one change after the freeze touched the top
only (R14; see the specification, RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, uncontended | at most 7 cycles | 4 reduced, 7 expanded or partial | R20 (bank bench) |
| reduced quads a cycle, one bank, any order | at least 1.0 | 1.000 in every run | R20 |
| expanded quads a cycle, one bank | at least 0.25 | 0.250 | R20 |
| quads a cycle, slice, four ports | at least 4.0 | 4.000 | R20 (slice bench) |
| withdrawn 256x128 shape | appears nowhere | none found; the kit set-up stops on a platform that names it | R9, and every CI run |
| setup at SS, 5% OCV, 30 ps | slack at least 0 | bank +13.3 ps, top +32.0 ps, flat across levels +13.4 ps | R20 |
| hold at SS and FF, 8 ps | slack at least 0 | bank +7.0 ps (FF), top +8.7 ps (FF), flat +8.7 ps (FF) | R20 |
| SLVT share at each level | at most 28% | bank 25.2%, top 2.0% (placed netlists) | R20 own checks |
| partition insertion delay and skew | 250 ps and 40 ps | 196 ps and 19 ps | R20 |
| top clock to the partition pins | 280 ps | 242 to 264 ps (trunk) | R20 own checks |
| slice insertion delay and skew | 595 ps and 100 ps | 463 ps and 79 ps | R20 own checks |
| top port registers against the mean clock arrival | 5% of the period (50 ps on clk) | 10.1 ps | R20 |
| partition utilization | 54% at RTL freeze | 54.6% after placement and repair | R20 own checks |
| die area (outline at RTL freeze) | 10,911 um2 partition, 93,312 um2 slice | 10,911 um2 (114.804 x 95.04 um) and 93,312 um2 (216 x 432 um) | R20 |
| channels between partitions | at most 12 um | 6.48 um | R20 own checks |
| static IR drop, a rail | 3% (1.0% partition, 2.0% top) | bank 0.41%, top 1.72% VDD and 1.25% VSS; summed 2.13% VDD and 1.63% VSS | R20, R20 own checks |
| power on the workload, TT | none | bank 34.52 mW, slice 171.45 mW (estimate, typical-only SRAM views) | R20 |
| cells | 24,000 partition, 15,000 top (estimates) | 26,262 and 32,363 after synthesis | R15, R14 |
| mutants caught | 26 of 30, 14 of 20 control | bank 29 and 20, slice 29 and 19 | R20 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R20 |

Figures that rest on the SRAMs rest on typical-only views and are estimates.

### Exit criteria

- Sign-off passes on the partition and the top: SIGNOFF PASS on both levels in R20
  (`make signoff` in one go), and on the partition in R15 and R18 as well.
- Hit latency is measured at 7 cycles or less (4 and 7, bank bench), and the withdrawn shape
  appears nowhere (the kit set-up removes it and stops on a platform that names it, `make
  kit-bad`): R20 and every CI run.
- The sustained reduced-tile run measures four quads a cycle: 4.000 (slice bench, R20).
- Handed over: `make handoff` builds GDS, netlists, SPEF, LEF and Liberty of both levels (the
  slice's own abstract included), standalone constraints by level, mode and corner, and the scan
  description; R21 read every view back.

Open after 1.0. The top of release 1.0 carries 5,837 hold delay cells (R22). On main the top
carries 4,109 (R23, R24), against an aim of at most 1,000: an input's hold check at FF needs about
34 ps where the port buffer gives 11, and clocking the input registers early enough to spare the
cells raised the slice's skew to 111 ps, over the 100 ps allowed (R23). The top's repair buffers
and inverters grew from 5,990 to 6,513 and its wire by 4.9%, because the reordered chains take
longer hops whose wires load the registers' functional outputs (R24). The skew across the slice is 79 ps of the 100 ps allowed (R20 own checks). The sign-off command's benches may drive
and read only the ports, so its mutant check still leaves three mutants alive: port 3's skid head
load, bank 1's eviction mode and a data SRAM's enable stuck at 1. `make mutant-proofs` proves them
equivalent under stated assumptions, and `make bench-assertions` now asserts those assumptions
that a bench can see (the data SRAM enable rule, one hitting way, drained sequencer reads and the
eviction-port rules) on internal signals in every run of both benches, and catches the SRAM
enable mutant. One hitting way and drained sequencer reads are still not proved, and neither is
that a bank keeps its eviction-port rules after a short core reset, which the assertions check in
every run (see the specification, Mutant proofs).
The top's timing audit took about 304 minutes in R20, against 239 in R19, for a reason not found; at
patience 8 its time-out lies beyond that. In R24 its first walk over the ports took about three
hours and its second went at the same pace, which puts the whole audit at about six hours and
`make signoff` at about seven hours on this machine.

## Releases

| release | commit | what changed and what it gained | signed off by run |
|---|---|---|---|
| 1.0 | `0e19cdf` | The first release, with each bank's data array built from four 256x64 SRAMs in place of the withdrawn shape. Both levels pass sign-off within the outline at RTL freeze, every own check passes, and the hand-off views of both levels are read back (R21). | R20, on a clean clone of `c1389ac` |

The layout of `0e19cdf` is that of `c1389ac`, on which R20 ran, because the commits between them
add bench assertions, the hand-off writers and readers and documents, and change no file that
builds the layout. A later release adds its own row with the run that signed it off. Main from
`eeab563` on is the candidate for release 1.1 (R23). Its release run R24 stopped in the top's
timing audit, so 1.1 has no row yet.

To rebuild release 1.0, check out `0e19cdf` in a clean clone and run `make signoff`. The
hand-off views then come from `make handoff`.

| command | what it does | time here |
|---|---|---|
| `make signoff` | both levels from RTL to GDS, the sign-off command on the partition and then the top, then the own checks | 390 minutes in R20 (19 of flow, 19 of the partition's sign-off, 314 of the top's, 48 of own checks) |
| `make handoff` | the views in `build/handoff/` (table in the integration notes, Hand-off views) | 10 minutes with `-j 3` (R21) |
| `make handoff-check` | the views read back in the timer and KLayout | 7 minutes with `-j 4` (R21) |

R20 did not have the machine to itself. Editing, short bench simulations on two cores and the
hand-off sessions of R21 ran beside it, and from 03:32 so did CI trials of later commits. R24 had the machine to itself for its first 3 h 45 min, and
its flow took 11 minutes and the partition's sign-off 17, but the top's audit went no faster
than in R20 (about three hours for its first walk over the ports).

The hand-off of R21 was built at `707ed46`, and the commits from there to `0e19cdf` change
documents only. Not run for 1.0: any capture-mode or at-speed test, which the specification does
not ask for. The release notes are the open items above.

## Using the repository

The test command is `make ci` (the same as `.ci/run` without the package installs). Other
targets:

| target | what it does |
|---|---|
| `make bench` | both testbenches through the sign-off command (`lock`, `design`, `bench`) |
| `make place-bank` | partition from RTL through synthesis, floorplan, scan and global placement |
| `make place-slice` | top through placement, with the partition's views |
| `make final-bank`, `make final-slice` | each level through clock tree, routing, fill and GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both levels, then the project's own checks |
| `make handoff` | GDS, netlists, SPEF, LEF and Liberty of both levels, standalone SDC and the scan description in `build/handoff/` |
| `make handoff-check`, `make handoff-check-bad` | the hand-off read back as an integrator reads it, and both readers on altered views |
| `make own-checks`, `make own-checks-bad` | the project's own checks after sign-off, and each of them on its bad case |
| `make bench-assertions`, `make bench-assertions-bad` | both benches on the RTL with assertions on internal signals, and eight bad RTL copies |
| `make mutant-proofs` | formal proofs that the surviving mutants change no output (outside CI) |
| `make equiv-bank` | the placed partition netlist proved equal to the RTL |
| `make early-bank`, `make early-slice` | the sign-off command's early checks on each level |
| `make model` | the protocol models (outside CI, needs Debian's `rumur`) |
| `make blend-pixels2` | the bank bench at `BLEND_PIXELS = 2` (outside CI) |

Tools this project needs: the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
KLayout, Verilator, `jq`, `rumur`, and SymbiYosys with Yices for the mutant proofs. The
synthesis, layout, equivalence and simulation tools, their versions and which one runs each step
are in [tools/README.rst](tools/README.rst).

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbenches, assertion files, the reference model, own check benches and bad cases |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | Murphi models of the ordering and write-back protocol and of the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and the hand-off writers |
| `scripts/` | kit set-up, own checks, hand-off readers, CI |
| `signoff/` | sign-off configurations and the specification's limits (no pending list) |
| `formal/` | formal proofs of the surviving mutants |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
