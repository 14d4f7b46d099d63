# Run records

Each record gives what was run, on which commit, the figures the tools printed, and what the run decided. Logs,
netlists and bitstreams stay in `build/` and are not committed.

| Record | What it decided |
|---|---|
| `ooc-units.md` | each unit timed alone, out of context, against a clock a third faster than its own |
| `top-stand-in.md` | the pin plan and clocking place, route and pack with a stand-in core |
| `full-design.md` | the whole design placed and routed at full size, its clocks and worst paths, the utilization by unit, where one response scheduler's logic cells go, the attempts before and after it, and the placement picture (`placement-seed2.png`) |
| `rates.md` | the long top-level runs at the stated rates: both link directions full, the required load and the lowest latencies without late responses, same-line traffic in each bank, and DRS at 200 µs, on 713d4f0 and again on e6b10b0 |
