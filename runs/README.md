# Run records

Each run that decided something has a record in this folder. The table lists
every run of the flow so far, with the stage it reached. Slack is the worst
at the slow corner (SS) for setup and the fast corner (FF) for hold, on
smp_clk, with ideal clocks before the clock tree. Area is the standard-cell
area that the placer reports.

| Run | Commit | TAPS | Stage | WNS (ps) | TNS (ns) | Hold (ps) | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| synth-5 | 48c1fdc | 5 | synthesis | | | | | | 10,757 | size_taps.rst |
| place-5 | caff634 | 5 | placement | -91.0 | -86.5 | -9.5 | not routed | not routed | 15,325 (61.8%) | place_first.rst |
| synth-3 | dd14a86 | 3 | synthesis | | | | | | 8,070 | size_taps.rst |
| place-3 | dd14a86 | 3 | placement | -32.0 | -4.0 | -9.0 | not routed | not routed | 11,914 (60.0%) | place_first.rst |
| place-3b | db81cbc | 3 | placement | -43.1 | -1.0 | -8.6 | not routed | not routed | 11,902 (60.3%) | place_first.rst |
| cts-3b | db81cbc | 3 | clock tree (scratch) | -97 | -16.0 | +2.9 | not routed | not routed | +1.7% hold buffers | place_first.rst |
| place-3c | 2c39454 | 3 | placement | -122.9 | -64.6 | -8.6 | not routed | not routed | 11,962 (61.0%) | place_pipelined.rst |
| place-3d | 78864bc | 3 | placement | -0.3 | -0.0 | -9.8 | not routed | not routed | 11,951 (58.4%) | place_pipelined.rst |
| cts-3d-a | afe9b84 | 3 | clock tree | -50.1 | -1.93 | +5.0 | not routed | not routed | 12,331 | cts_tree.rst |
| cts-3d-b | d3c511a | 3 | clock tree | -51.1 | -2.15 | +4.1 | not routed | not routed | 12,338 | cts_tree.rst |
| cts-3d-c | 0919d97 | 3 | clock tree | -24.7 | -0.25 | +5.0 | not routed | not routed | 12,347 | cts_tree.rst |
| cts-3d-d | scratch | 3 | clock tree (outside make) | -0.85 | -0.002 | +4.9 | not routed | not routed | 12,345 | cts_tree.rst |
| grt-1 | e6a6ae4 | 3 | global route | -62.0 | -2.50 | -5.1 | 0 | | 12,399 (60.6%) | route_first.rst |
| route-1 | aeef51e | 3 | routed, ECO, GDS, sign-off | -52.4 | -1.82 | -9.2 (func), -67.7 (shift) | 0 | 0 router, 0 DRC | 12,411 (60.7%) | route_first.rst |

The layout picture of place-3 is place.png, and that of route-1 is final.png.
place_units.png shows route-1's placement (5_place.def) with the cells
coloured by unit, made by `make place-units RUN_NAME=route-1`. Synthesis
flattens the hierarchy, so only registers keep a unit's name (7,234 of
71,365 cells). Every other cell takes the unit of the nearest named cell in
the netlist, and 295 cells reach none.
Slack after the clock tree is with propagated clocks; route-1's figures are
the sign-off run's, on its own extraction.
