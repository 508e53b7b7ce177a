# RICH ring-finder trigger tile

Production image of an eight-radius RICH ring-finder trigger tile for the Lattice
LFE5U-85F in the CABGA554 package at speed grade 7, built with Yosys (read_slang),
nextpnr-ecp5 and ecppack. The tile receives the hits of each event from eight front-end
boards on 240 Mb/s LVDS links, votes every hit into circle-center accumulators for eight
radii, finds rings by peak search and hit stripping, and sends center, radius and count
of each ring on four LVDS lanes. A host sets registers, loads the channel map and the
circle patterns, and drains a hit spy buffer in SDR SDRAM over RGMII Gigabit Ethernet.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | units, formats, rules, registers, host protocol, resets, budgets |
| `doc/interface.rst` | what is seen at the pins, links and registers, and the outcome where requests meet |
| `doc/pinout.rst` | pin and bank plan |
| `doc/clocks.rst` | clock and reset plan, clock crossings |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It checks the pins, clock constraints and device arguments, lints the RTL with Verilator
and read_slang, runs the model's tests under pytest, runs the unit and top-level
testbenches, synthesizes the whole design with `synth_ecp5`, runs the nextpnr pack step
and the planted-fault check, and ends with a line `N passed, N failed`.

Outside CI:

| Target | Runs |
|---|---|
| `make model` | the Murphi models of the builder protocol and the vote pipeline (rumur) |
| `make full` | the test target, the Murphi models, full-size place and route on four seeds, the bitstream, and the long simulation runs |

`build/` holds every output. Each stage is redone when the content of its inputs changes.

## Status

Work in progress. The figures and the list of what is met and open are filled in from the
runs recorded in `runs/`.

## Known issues

| Item | Reason |
|---|---|
| Status not yet recorded | the first full-size run has not been made |
