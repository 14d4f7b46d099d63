# Directory bank and memory arbiter unit tests

`tb_dir_bank.sv` drives one bank (bank 5) from a model of a CXL 3 host, through a tracker driver that puts one
message a cycle on the shared bus, with models of the response scheduler (allocation, fills, fences, departures)
and of the memory (in-order commands, read data after a random latency). Every stage-3 decision is replayed on
an atomic reference of the interface document's directory rules (directory, outstanding snoops, conflict queue),
and the scheduler, snoop and memory ports and the event pulses are scored against it. The host checks ownership
(every line it holds is held by the bank's directory and by the reference) and the data of every MemData.
Directory bit errors are injected into entries with no operation on their way. The bench keeps its own copy of
the arbiter's write-buffer word for the bank and checks that a write's data are still there when its command
leaves, which is the one-write-at-a-time rule that the buffer relies on.

`tb_memory_arbiter.sv` drives eight random bank streams into a stalling bridge port. A write's data go into the
write buffer one cycle or more before its command is offered, sometimes in the cycle right after the bank's last
write left and sometimes beside another bank's grant, and every command must reach the bridge in its bank's order
with the opcode, byte enables and data of the interface's write rule. A run with `+double_take` makes two banks
take write data in one cycle and must stop on the arbiter's assertion.

| Test | What it drives |
|---|---|
| `random` | 2 to 4 colliding lines and random others, writes and partial writes, lines beyond the memory, stray and repeated BIRsp, BIRspS, stray BIConflict, single-bit directory errors, one Req or RwD in 20 flagged overdue by its class queue |
| `pressure` | a 40-entry scheduler that often refuses allocations, long memory latency with pauses |
| `link_reset` | link resets every 1,500 cycles or so, pending snoops sent again, stale BIRsp, writes sent again, stale reads and writes |
| `core_reset` | a core reset in mid-traffic, the 4,096-cycle sweep, a request in the first cycle after it |
| `park` | 20 requests on one entry, 16 parked and the rest held at the tracker, the BIRsp arriving with the queue full |
| `burst` | reads of one line parked behind each other, same-line and same-entry operations every cycle |
| `reserve` | every in-flight entry wanted by a snoop whose answer needs a writeback |
| `lost_entry` | entries read back uncorrectable: a pending one (the ordering checker must count the request) and a held one |
| `overdue` | a request parked for a whole turn of the TX slots, which the bank must mark from its age |
| `late_park` | a request flagged overdue by its class queue, with an arrival that looks recent, parked behind another for 600 slots |

`make test` runs the set, `make arbiter` the arbiter test and the double take, `make mutants` plants faults in
copies of the RTL and in the testbench's own models and requires each run to fail on the named check (a fault
whose text is not found stops the script before anything runs), and `make ooc` times the bank out of context at
67 MHz (`bash ooc.sh ooc_dir_bank` times it with a register on every port).

One fault is equivalent and is not in the table: clearing `write_busy` on every link reset. A queued write keeps
its in-flight slot, a link reset marks the slot stale, and `stale_any` holds `rwd_ready` low until the write has
been accepted, so no second RwD can reach the buffer early.
