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
wide (ImageMagick, `convert -resize 300x`). It shows the top of R25 (layout B), built at
`af54cf7`, which is what main builds.

## Status

Main is **signed off** on both levels by run R26: one `make signoff` on a clean clone of `4f57c98`
built every level from RTL to GDS, gave SIGNOFF PASS on the partition and the top, and every own
check passed. The commits after `4f57c98` change documents and run records only. Main is not a
release (the table of releases is below). Release 1.0 (`0e19cdf`) was signed off by R20 and is
unchanged. Main differs from 1.0 in three ways:

- Four repairs of the top's RTL, each with a bench run or assertion that fails before it (R25).
  The top's logic leaves a core reset together with the banks, so a reset of one or two cycles no
  longer leaves stale counts behind. STATUS.IDLE waits for the read-request credits. The APB read
  data are kept through a core reset, so a read that meets one ends with PSLVERR or with OKAY and
  its data, never a mixture of the two. An ordering-table entry is freed with its last return, so
  the slice takes four quads a cycle however many tiles the ports spread over (it took 3.56). The
  partition did not change.
- Hold is repaired at global routing against the reference that sign-off uses, and the scan
  chains are reordered by clock gate (R22 to R24): the top carries 4,348 hold delay cells, against
  5,837 in 1.0.
- The partition clock trunk has two spine buffers and double width and spacing on its nets
  (R25), which brought the skew across the slice from 110.5 ps to 89.4 ps after the RTL repairs.

R26 (`make signoff`, 60 minutes):

    SIGNOFF PASS ropc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ropc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF SUMMARY: PASS after 60 min, both levels and every own check

R26 built the same layout as R25 (the routed DEFs of both levels byte for byte the same), and
each figure that R25 recorded in `runs/signoff.csv` or gave in its own checks came out the same
(the top's `record` check compares the first kind and passed). The figures below are R25's unless their run says otherwise;
the runs behind them are in [runs/README.rst](runs/README.rst) with their commits.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, uncontended | at most 7 cycles | 4 reduced, 7 expanded or partial | R25 (bank bench) |
| reduced quads a cycle, one bank, any order | at least 1.0 | 1.000 in every run | R25 |
| expanded quads a cycle, one bank | at least 0.25 | 0.250 | R25 |
| quads a cycle, slice, four ports | at least 4.0 | 4.000 with four resident tiles a port (run `workload`), and 4.000 with 2 to 32 resident tiles a port (run `full_table`) | R25 (slice bench) |
| withdrawn 256x128 shape | appears nowhere | none found; the kit set-up stops on a platform that names it | R9, and every CI run |
| setup at SS, 5% OCV, 30 ps | slack at least 0 | bank +13.3 ps, top +5.7 ps, flat across levels +5.7 ps | R25 |
| hold at SS and FF, 8 ps | slack at least 0 | bank +7.0 ps (FF), top +3.1 ps (FF), flat +3.2 ps (FF) | R25 |
| SLVT share at each level | at most 28% | bank 25.2%, top 0.5% (placed netlists) | R25 own checks |
| partition insertion delay and skew | 250 ps and 40 ps | 196 ps and 19 ps | R20 (layout unchanged) |
| top clock to the partition pins | 280 ps | 220 to 257 ps (trunk) | R25 own checks |
| slice insertion delay and skew | 595 ps and 100 ps | 456 ps and 89 ps | R25 own checks |
| top port registers against the mean clock arrival | 5% of the period (50 ps on clk) | 14.2 ps at SS (10.8 at TT, 9.3 at FF) | R25 |
| partition utilization | 54% at RTL freeze | 54.6% after placement and repair | R25 own checks |
| die area (outline at RTL freeze) | 10,911 um2 partition, 93,312 um2 slice | 10,911 um2 (114.804 x 95.04 um) and 93,312 um2 (216 x 432 um) | R25 |
| channels between partitions | at most 12 um | 6.48 um | R25 own checks |
| static IR drop, a rail | 3% (1.0% partition, 2.0% top) | bank 0.41%, top 1.72% VDD and 1.25% VSS; summed 2.13% VDD and 1.63% VSS | R25, R25 own checks |
| power on the workload, TT | none | bank 34.52 mW, slice 171.51 mW (estimate, typical-only SRAM views) | R25 |
| cells | 24,000 partition, 15,000 top (estimates) | 26,262 and 32,490 after synthesis | R25 |
| mutants caught | 26 of 30, 14 of 20 control | bank 29 and 20, slice 29 and 19 | R25 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | R25 |

Figures that rest on the SRAMs rest on typical-only views and are estimates.

### Exit criteria

- Sign-off passes on the partition and the top: SIGNOFF PASS on both levels in one `make
  signoff` from a clean clone, with every own check passing: R20 (release 1.0) and R26 (main).
- Hit latency is measured at 7 cycles or less (4 and 7, bank bench), and the withdrawn shape
  appears nowhere (the kit set-up removes it and stops on a platform that names it, `make
  kit-bad`): R25 and every CI run.
- The sustained reduced-tile runs measure four quads a cycle: 4.000 in `workload` and in the
  spread run of `full_table` (slice bench, R25).
- Handed over: `make handoff` builds GDS, netlists, SPEF, LEF and Liberty of both levels (the
  slice's own abstract included), standalone constraints by level, mode and corner, and the scan
  description. R21 read every view of release 1.0 back, and R25 those of main.

Open items. The top carries 4,348 hold delay cells (R25) against an aim of at most 1,000: an
input's hold check at FF needs about 34 ps where the port buffer gives 11, and clocking the input
registers early enough to spare the cells raised the slice's skew to 111 ps, over the 100 ps
allowed (R23). The partition clock trunk is still later than its aim (the top registers' mean
arrival less the partition's insertion delay), by 27 ps at the clock tree stage, so the skew
across the slice is 89.4 ps of the 100 ps allowed and setup at the top has only +5.7 ps at SS
(R25). The sign-off command's benches may drive and read only the ports, so its mutant check
still leaves three mutants alive: port 3's skid head load, bank 1's eviction mode and a data
SRAM's enable stuck at 1. `make mutant-proofs` proves them equivalent under stated assumptions,
and `make bench-assertions` asserts those assumptions that a bench can see (the data SRAM enable
rule, one hitting way, drained sequencer reads and the eviction-port rules) on internal signals in
every run of both benches, and catches the SRAM enable mutant. One hitting way and drained
sequencer reads are still not proved, and neither is that a bank keeps its eviction-port rules
after a short core reset, which the assertions check in every run (see the specification, Mutant
proofs). The top's timing audit has taken from 32 minutes (R26) to about six hours (R24) on
machines of this kind, for a reason not found.

## Releases

| release | commit | what changed and what it gained | signed off by run |
|---|---|---|---|
| 1.0 | `0e19cdf` | The first release, with each bank's data array built from four 256x64 SRAMs in place of the withdrawn shape. Both levels pass sign-off within the outline at RTL freeze, every own check passes, and the hand-off views of both levels are read back (R21). | R20, on a clean clone of `c1389ac` |

The layout of `0e19cdf` is that of `c1389ac`, on which R20 ran, because the commits between them
add bench assertions, the hand-off writers and readers and documents, and change no file that
builds the layout. A later release adds its own row with the run that signed it off. Main has
no row: its release run of the hold-cell work (R24) stopped in the top's timing audit, and main
as it stands, with the RTL repairs, is signed off by R26 but has not been made a release.

To rebuild release 1.0, check out `0e19cdf` in a clean clone and run `make signoff`. The
hand-off views then come from `make handoff`.

| command | what it does | time here |
|---|---|---|
| `make signoff` | both levels from RTL to GDS, the sign-off command on the partition and then the top, then the own checks | 60 minutes in R26 on main (3.5 of flow, 12 of the partition's sign-off, 35 of the top's, 10 of own checks); 390 minutes in R20 on release 1.0 (19 of flow, 19 of the partition's sign-off, 314 of the top's, 48 of own checks) |
| `make handoff` | the views in `build/handoff/` (table in the integration notes, Hand-off views) | 10 minutes with `-j 3` (R21) |
| `make handoff-check` | the views read back in the timer and KLayout | 7 minutes with `-j 4` (R21) |

R20 did not have the machine to itself. Editing, short bench simulations on two cores and the
hand-off sessions of R21 ran beside it, and from 03:32 so did CI trials of later commits. R24 had the machine to itself for its first 3 h 45 min, and
its flow took 11 minutes and the partition's sign-off 17, but the top's audit went no faster
than in R20 (about three hours for its first walk over the ports). In R25 the top's audit took
two hours on layout A and 42 minutes on layout B, with CI trials and other runs beside both, and
in R26 32 minutes on layout B with the machine to itself.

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
