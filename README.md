# Carrier recovery block

`carrier_recovery` is the pilot-aided carrier recovery of a DVB-S2X very-low-SNR
demodulator, built for IHP SG13G2 with the yield-approved cell list at 115 MHz.
It takes one 10-bit complex symbol per cycle from timing recovery, removes the
carrier frequency and phase offset, and hands every symbol to the demapper exactly
8,856 cycles (six pilot periods) later with slot, pilot and header flags. A header
correlator seeds the NCO, a nine-lag Luise-Reggiannini estimator on the pilot
blocks closes the frequency loop within 28 cycles, and the output phase is
interpolated between pilot blocks while the symbols wait in eight 512x64 SRAMs.
The block has a request/acknowledge register port on its own 40 MHz clock.

![placement](doc/placement.png)

**The block is not signed off.** It has been placed, and the clock tree and
routing stages are being brought up. The table gives where each target stands and
the run that measured it.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 115 Msym/s sustained | see bench | `+test=workload` |
| latency | exactly 8,856 cycles | see bench | `+test=workload` |
| setup, slow corner with OCV | 8.695 ns, WNS >= 0 | +1.124 ns after placement, ideal clocks | placement of the second issue (runs/03) |
| hold, slow and fast corners | >= 0 | not yet measured with a tree | |
| size | about 32,000 instances | 42,089 cells synthesized | runs/03 |
| outline | 1.6:1, 53% at the start | 2,457.6 x 1,538.5 um, 52.9% | runs/02 |
| core clock insertion delay | <= 2.7 ns | not yet measured | |
| idle standard-cell power | <= 15% of full load | not yet measured | |
| hold buffers | < 8% of cell area | not yet measured | |
| static IR drop | <= 3% per rail | not yet measured | |
| unlisted cells | 0 | 0 in the synthesized and placed netlists | runs/02 |

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of every unit, the
  floorplan, clocking and budgets.
- `doc/interface.rst`: ports, pin timing, the register handshake and map, and
  the outcome of every reset and collision.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and the step each one runs.

## Building and testing

The required tools are the installed IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD, the
four tools named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off. The test command, which CI runs on a clean clone, is

    make ci

It runs the model's tests, the sign-off checks of the design and bench, synthesis
with the cell and equivalence checks, the layout through detailed placement with
its floorplan and scan checks, and the early sign-off of the placed design.
`make help` lists the other targets. `build/` is a scratch folder and is never
committed.
