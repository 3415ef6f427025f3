# Hold analysis of nextpnr-ecp5

We needed to know whether nextpnr-ecp5 0.11.1 checks hold on ECP5 before reading hold results from the whole-design runs. `flow/hold/run.sh` places a 2,048-flop shift register (`flow/hold/hold_chain.sv`) twice at 50 MHz, seed 1:

- with `--no-promote-globals`, so the clock is carried on fabric routing and the skew between neighbouring flops can exceed their data delay,
- with the default global promotion, as in the real design.

## Result

| Clock routing | Hold line in the log | Exit status |
|---|---|---|
| fabric | `Info: 16 Hold/min time violations (showing 10 worst paths)` | 1 |
| global network | none | 0 |

One of the reported paths, from the fabric run:

```
ERROR: Hold/min time violation for clock 'posedge clk$TRELLIS_IO_IN':
Info:       type curr  total name
Info:   clk-skew -0.60 -0.60 Net clk$TRELLIS_IO_IN (103,72) -> (103,72)
Info:   clk-to-q  0.33 -0.27 Source chain_TRELLIS_FF_Q_1844.Q
Info:    routing  0.31  0.04 Net chain[1843] (103,72) -> (103,72)
Info:       hold -0.23 -0.19 Source chain_TRELLIS_FF_Q_1845.M
```

The analyser takes the routed clock delay to every sink into account (`clk-skew`) and applies the flop hold time. It prints the count line only when the count is above zero and raises the violations as errors. The global run prints no hold line and no `clk-skew` element, because the global network is modelled with equal delay to every sink.

An earlier attempt with a clock passed through eight LUTs gave no hold figure at all, because nextpnr treats the LUT output as a clock of its own and reports only the unconstrained cross-domain paths between the two.

## Use in the release table

`flow/pnr_summary.py` reads the log beside each seed's report. It fails when the log has no `Routing complete` line or no post-route Fmax lines, takes the last hold count after routing, and counts a missing line as zero violations, which this run shows to be correct. The table now has a hold column, and a seed with any hold violation does not meet timing. Against the four logs of run C (commit 132143d) the table reads zero hold violations on every seed.

What this does not cover: the analysis uses one delay corner, and the edge clocks of the gearing are not timed by nextpnr, so the IDDRX2F and ODDRX2F paths have no hold figure.
