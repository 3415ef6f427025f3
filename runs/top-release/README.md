# Release scenarios of the top-level testbench

We ran the long scenarios of `tb/top/run.sh release` one by one with `TOPTB_JOBS` at 4 and 5, beside place-and-route runs on the same machine. `full_orbit` and `arrival_sweep_full` ran on the RTL of aa51d17 (the RTL did not change until aaefdd2). `readout_full`, `weight_swap_full`, `spy_playback_full` and `trace_full` ran on the RTL of 19df376 with the testbench of cd46cd9, before the bias copies of layer 1 were rewritten with constant indexes in the next commit (same logic). Every output frame was compared with the bit-exact model and every latency measured.

| Scenario | Orbit | Crossings | Checked frames (exact, transition) | Latency | Other results | Wall time |
|---|---|---|---|---|---|---|
| full_orbit | 3564 | 13,400 | 4,337, 3,041 | 48.000 ticks on every frame | 8 accepts counted | 43 s |
| arrival_sweep_full | 60 | 101,800 | 92,737, 3,041 | 48.000 ticks | 239 accepts counted | 305 s |
| readout_full | 60 | 130,000 | 120,937, 3,041 | 48.000 ticks | 1,366 accepts each counted, 393 records in 243 packets (362 full with their data checked, 28 truncated, 3 gap), no packet lost | 488 s |
| weight_swap_full | 3564 | 116,000 | 66,917, 3,041 | 48.000 ticks | 40,020 outage crossings (clock loss and relock), 15 trigger polls | 383 s |
| spy_playback_full | 60 | 205,000 | 195,937, 3,041 | 48.000 ticks | 456 records, all checked | 674 s |
| trace_full | 60 | 160,000 | 150,937, 3,041 | 48.000 ticks | 333 accepts counted | 520 s |

```
readout_full: host: 243 readout packets with 393 records, 0 packet losses, 1 ARP replies, 1 echo replies
readout_full: latency 400000.3 to 400000.3 ps, output phase 0 ps, worst transition offset 0 ps
```

## Full R9 sweep

`reference_sweep_full` did not run. Every step of the sweep (167 skews, 20 restarts each) is a simulation of 190,200 crossings with 2.9 million expected frames, more than the testbench's table of 2,097,152, and every step stopped at once with "$readmem file address beyond bounds of array". The table was doubled afterwards (7047bdf). The plan of one step takes about 8 minutes of Python before the simulation starts, so the whole sweep is several hours of machine time and was not started again in this session.
