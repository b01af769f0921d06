# Niihau-TRK

Niihau-TRK is the tracking filter of a triple-band (L1/E1, L2, L5/E5a) GNSS
receiver. Every 1 ms the correlator bank dumps early, prompt and late I/Q for
36 satellites. The block turns each dump into six measurements per satellite,
runs one six-state Kalman filter per satellite on FP32 fused multiply-add
lanes, and returns tagged carrier and code NCO words within 100 us. A
processor on the fabric clock configures the block, hands satellites over and
reads per-epoch reports.

The block `trk` is one flat level on IHP SG13G2, built with
OpenROAD-flow-scripts and our own Tcl hooks, at a core clock of 143.22 MHz.

## Status

Work in progress. The tables below are filled from the runs named in them.

## Layout

No placed layout yet.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock | 143.22 MHz (6.982 ns) | not yet run | |
| epoch cycles (workload) | at most 14,322 | not yet run | |

## Using the repository

| command | what it does |
| --- | --- |
| `make test` | the test command that CI runs: schedule and model checks, lane and unit tests, the bench through `signoff run --only lock,design,bench`, and the flow through global placement with `signoff run --early` and the floorplan check |
| `make signoff` | the full sign-off run |

Tools needed: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator,
Python 3 with pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`.

Documents: `doc/spec.rst` (specification), `doc/interface.rst` (ports,
packets and registers), `doc/design_review.rst` (review table),
`doc/integration.rst` (integration notes), `runs/` (run records).
