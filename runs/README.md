# Run records

Each record gives what was run, on which commit, the figures the tools printed, and what the run decided. Logs,
netlists and bitstreams stay in `build/` and are not committed.

| Record | What it decided |
|---|---|
| `ooc-units.md` | each unit timed alone, out of context, against a clock a third faster than its own |
| `top-stand-in.md` | the pin plan and clocking place, route and pack with a stand-in core |
| `full-design.md` | the first place and route of the whole design at full size, with its placement picture (`placement-seed3.png`) |
