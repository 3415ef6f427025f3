# Readout at full orbit, 100 kHz of accepts

`bash tb/top/run.sh readout_full` on a clean export of commit aa51d17, Verilator 5.046, ORBIT 3564. The scenario (`tests/cases/top/readout_full.json`) runs 130,000 crossings (3.25 ms) of toy traffic on all four links with random accepts at 100 kHz (one in 400 crossings on average) from the first bunch-counter reset on, and adds accept trains of 20 spaced 1, 2, 3 and 4 crossings and a train of 1,000 accepts spaced 4 crossings while SENDER_CONTROL is cleared (crossings 30,000 to 40,000). ACCEPT_LATENCY is 100, then 18, 447 and 100 again. Every host action goes through the RGMII pins, and every readout packet is decoded and checked by the host model.

## Result

PASS. The testbench's own summary:

```
counters compared, 393 records (362 full, 28 truncated, 3 gap) for 1366 accepts, 0 missing
host: 35 requests, 35 attempts, 0 unanswered
host: 243 readout packets with 393 records, 0 packet losses, 1 ARP replies, 1 echo replies
host commands 8, trigger polls 1, accepts 1366 counted 1366, records 393 (full 362 truncated 28 gap 3) with data checked 362
timing group 0: 120904 frames, latency 400000.3 ps (48.000 ticks)
crossings 130000, checked exact 120937 transition 3041 outage 0, matched exact 120937 transition 3041 outage 0
Verilator: $finish at 3ms; walltime 710.893 s; speed 4.749 us/s
```

| Figure | Value |
|---|---|
| Accepts | 1,366, each in exactly one record |
| Records | 393: 362 whole events (contents checked against crossings T-1, T and T+1), 28 truncated, 3 gap records |
| Records per accept | 0.29 over the run. The three gap records stand for 976 accepts of the 1,000-accept train that found the event FIFO full while the sender was held off; outside that train every accept has a record of its own |
| Readout packets | 243, none lost, 1.6 records per packet |
| UDP payload of the readout | 74,178 bytes (243 packet headers of 8 bytes, 362 events of 198 bytes, 31 one-word records of 18 bytes) |
| Payload rate | 202 Mb/s averaged over the 2.93 ms from the readout enable to the final count, which includes the drain of the event FIFO after the sender was enabled again; the specification's figure for 100 kHz alone is 158.4 Mb/s of event data |
| Output frames | 120,904 equal to the model, every one at 48 ticks |
| Wall time | 711 s of simulation (4.7 µs simulated per second), 961 s with the build of the ORBIT 3564 executable |

## Not covered

The payload rate is an average that mixes the 100 kHz background with the trains and the drain after the held-off period; a run with the 100 kHz background alone was not made. The run used one seed.
