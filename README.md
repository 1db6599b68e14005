# ceq: chip-level MMSE equalizer

`ceq` is the chip-level MMSE equalizer of a dual-cell HSDPA handset modem, in IHP SG13G2 at 155 MHz. It takes two
antennas on each of two carriers at two samples per chip, filters each carrier with 64 complex taps on a shared
array of 14 multiply-accumulate lanes, estimates each carrier's channel and block-Toeplitz covariance from the common
pilot, and solves for new weights by conjugate gradients every slot. Equalized chips leave at 24 bits per carrier to
the HS-DSCH despreader. The block holds 21 SRAMs and has AHB-Lite registers and a memory BIST user register on the
chip's TAP. The specification is `doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Placement of ceq, run 6](doc/images/ceq_placement.png)

Placement of run 6 (commit 8aee66c): the L outline with the northeast notch blocked, the SRAM strips along the
edges and the east stack of covariance and channel banks.

**The design is not signed off.** The layout has reached placement only; no clock tree, routing, GDS or whole
sign-off run belongs to the committed flow yet.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per carrier | 3.84 Mcps or more | 3.875 Mcps | bench `test=workload`, commit 492cf04 |
| Latency, last sample to chip | 21 cycles or less | 20 cycles | bench `test=workload`, commit 492cf04 |
| Chips feeding the covariance | 80% or more | 80% | bench `test=workload`, commit 492cf04 |
| Memories passing BIST through the TAP | 21 | 21 (RTL) | bench `test=mbist`; final netlist not simulated |
| Placed setup slack, slow corner, ideal clocks | 0 ns or more | +0.076 ns | runs/ run 6, commit 8aee66c |
| Utilization over the L | 62% | 64.9% at 3,990 x 2,660 um | runs/ run 6 (outline not frozen) |
| Cells | about 108,000 | 162,420 without buffers and ties | runs/ run 6 |
| Setup and hold, every mode and corner, extracted | no negative slack | not run | |
| Static IR drop | 1.6% at peak workload | not run | |
| Antennas, DRC, LVS, fill | clean | not run | |
| Decap share, spare cells | 70% of free sites, 2% of cell area | not run | |
| Mutants | sign-off bars | not run: the bench fails on the RTL as Yosys reads it | signoff/pending |

Every open item with its figure is in `signoff/pending`, and `runs/README.rst` holds the table of runs with a record
of each.

## Tests

The test command is `make ci` (`.ci/run` calls it). It lints the RTL, runs the model's unit tests, runs the sign-off
command's lock, design, bench and mutant checks, synthesizes and places the full-size design, checks the placement
against the floorplan and scan targets (`scripts/check_floorplan.py`), and runs the sign-off command's early check on
the placed DEF. Other targets: `make bench` (all testbench runs), `make reset-check` (four-state reset run),
`make all` (synthesis to placement), and `make cts spares groute decap route` for the stages after placement, which
are still being brought up.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, with their versions and the step that
each runs. It also uses Verilator, OpenROAD (pictures), Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT` and the flow platform under `$FLOW_HOME`. Build output goes to `build/`.
