# Test cases

Inputs that the project writes. `*.scn` files are directed scenarios run by `cxmodel.scenario` and by the
top-level testbench, one event per line, `#` starting a comment:

| Event | Meaning |
|---|---|
| `send <Message> tag=<n> line=<hex> [meta=I\|S\|A] [be=<hex>] [data=<byte>]` | host to device, in its own RX flit |
| `flit` | the sends that directly follow share one RX flit |
| `expect <Message> tag=<n> line=<hex> [meta=..] [poison=0\|1]` | device to host; expects of one line are met in order, and the host waits for them before its next step |
| `reset link\|core\|sdram` | a reset of that domain |
| `wait <n>` | n TX flit slots pass |
| `write <register> <value>` | a register write |

A BISnpInv tag in a scenario is a placeholder that links the BIRsp to its snoop. It equals the reference model's
own snoop numbering (0, 1 and so on), and the top-level testbench maps it to the tag the device sent. `model_messages_*` and `model_pipeline_*` come from counterexamples of the Murphi models, `doc_*` from
the interface document. `bad_*` files are planted faults for the checks that must fail on them.

`planted_faults.csv` is the table of planted faults that `scripts/plant_faults.py draw` appends to and
`make planted-faults` runs in CI. Each row names a target line, its original and replacement text, the operator
and the check that must fail on it. Every draw adds its rows after a comment line that gives its seed, and rows are
never rewritten. A status other than `open` (`equivalent: <reason>` or `no build: <reason>`) is set by hand once a
run has shown it. The run fails unless every open row is caught and each check passes on an unplanted copy of the
tree. `lint_bad.sv` is the planted width fault that `make lint` must reject.

`crossing_two_clocks.v` and its `.lpf` are routed by `scripts/route_case.sh`. `crossing_two_clocks.csv` lists both
of its crossings and `bad_crossing_unlisted.csv` leaves the direct one out, so `scripts/crossings.py` must fail on
it. `bad_hold_gated_clock.v` clocks one register through a fabric gate, so `scripts/hold_check.py` must find a
negative hold slack. `phase_locked_two_clocks.v` takes a 50 MHz and a 150 MHz clock from one PLL, with a path of
twelve kept gates (about 6.5 ns routed) from the slow clock into the fast one and a direct path back.
`phase_locked_two_clocks.csv` gives them windows they meet. `bad_phase_locked_one_eclk.csv` gives the slow path a
setup window of one `eclk` (3.333 ns), so `scripts/crossings.py` must fail on it, and
`bad_phase_locked_same_edge.csv` gives the direct path a hold window of 0, so `scripts/hold_check.py` must fail.
