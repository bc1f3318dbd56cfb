## Resets of one domain in traffic

Each of the two resets can be asserted alone while the ports carry traffic. The table gives, for each reset and port group, the bench runs in which that reset comes while the port has a transfer in flight, the runs with an access on the port in the first cycle after the reset ends, and what the bench checks there. Runs are named as the sign-off names them, and sections by their comments in `case_resets` of model/gen_cases.py. The logs print the port states where each reset falls and at the first core_clk edge after it rises (lines `core_rst_n falls`, `first core_clk edge after` and `reset trial`).

The reset trials in `resets` place each reset at a known phase of ring_clk. The reset falls 15 ns after a rising edge of ring_clk and rises 10 ns after a later one, so the first rising edge after the release comes 40 ns later. Ring words enter the node at chosen edges counted from there, and the expected answers come from the generator:

* ring reset trial, 3 ring_clk cycles long, in band 1 of a field, with a command and a pixel held (section "each reset alone with every port busy")
* core reset trial, 4 cycles long, in the same section, cutting the field being sent, with a command and a pixel held and a ring word at every edge
* four restart race trials, 4 cycles long, with a FIELD_HEIGHT write entering at the 1st, 2nd, 4th and 3rd edge after core_rst_n rises (review case R3.9)

| Reset | Port | Reset in mid-traffic | Access in the first cycle after | What is checked |
|---|---|---|---|---|
| core_rst_n | det_in | test=resets, test=resets,stall=1,seed=7 (core reset trial, a transfer offered in line 5) | test=resets, test=resets,stall=1,seed=7 (core reset and restart race trials, the next field's first sample offered from the fall on; in the stall run also the first core reset, with the rest of the cut field offered) | det_in_ready low while core_rst_n is low, and in the trials at the first core_clk edge after it rises and up to the 3rd ring_clk edge after it, where the restart transfer starts. The waiting field is then taken whole and runs on the restart set (FIELD_COUNT, EARLY_SOF, DECISION and the active heights against the model). |
| core_rst_n | rec_in | test=resets, test=resets,stall=1,seed=7 (first core reset, three frames outstanding and rec_in stalled behind a held pixel; core reset trial) | the same runs and resets (stale frames offered at the first edge) | rec_in_ready low in reset, and in the trial at the first edge after. Transfers for commands from before the reset are accepted and dropped, so no pixel leaves before a new command, and every later command and frame matches the model. |
| core_rst_n | cmd_out | test=resets, test=resets,stall=1,seed=7 (core reset trial, a command held with cmd_out_ready low) | the same runs (core reset and restart race trials, cmd_out_ready high from the first edge) | cmd_out_valid low in reset, and in the trials at the first edge after. The held command is not offered again, since every command after a reset is compared with the model's first commands of the new epoch (first core reset: 38 fields follow). |
| core_rst_n | enc_out | test=resets, test=resets,stall=1,seed=7 (first core reset and core reset trial, a pixel held) | the same runs (core reset trial, enc_out_ready high from the first edge; first core reset in the stall run) | enc_out_valid low in reset, and in the trial at the first edge after, no pixel until a frame of a new command, and later frames against the model. |
| core_rst_n | ring | test=resets, test=resets,stall=1,seed=7 (core reset trial, a word entering at every edge from the 4th before the fall to the 6th after the rise) | the same runs (trial: STATUS read entering at the 1st edge after the rise; the other core resets: ID read entering at the 2nd), test=review, test=firstline (ID read entering at the 2nd edge) | Every word answered two edges after it enters, the config registers kept, a config write during the reset taken. CORE_IN_RESET is 1 from the 1st edge after the fall to the 1st after the rise and 0 from the 3rd. PENDING is 0 up to the 2nd edge after the rise and 1 at the 3rd to 5th. Restart race: writes entering at the 1st and 2nd edge are taken and are in the restart set; those entering at the 3rd and 4th are refused with ERROR and DATA unchanged, change no register and are taken when retried after PENDING clears. |
| ring_rst_n | det_in | test=resets, test=resets,stall=1,seed=7 (section "ring reset alone while fields flow"; ring reset trial, a transfer offered in line 10 or 11) | the same runs and resets (a transfer at the first edge after ring_rst_n rises) | In the trial, det_in_ready high at every edge with a transfer offered, from the fall to the first edge after the rise. In both, every command, mask and pixel of the epoch against the model, and the active heights kept. |
| ring_rst_n | rec_in | test=resets, test=resets,stall=1,seed=7 (both ring resets above, rec_in offered) | test=resets (ring reset while fields flow, a transfer at the first edge); the trial in both runs (offered, ready low behind the held pixel) | Frames and pixels against the model. rec_in_ready is not checked, since it also falls for flow control. |
| ring_rst_n | cmd_out | test=resets, test=resets,stall=1,seed=7 (ring reset trial, a command held through the reset) | the same runs (the held command taken at the first edge after the rise) | The command stays valid with its data through the reset, is taken at the first edge and matches the model. |
| ring_rst_n | enc_out | test=resets, test=resets,stall=1,seed=7 (ring reset while fields flow; ring reset trial, a pixel held) | the same runs (the held pixel taken at the first edge, pixels flowing after the other ring reset) | As for cmd_out, and the frame's line hashes against the model. |
| ring_rst_n | ring | test=resets, test=resets,stall=1,seed=7 (ring reset trial, a word entering at each of the 4 edges up to the fall) | the same runs (trial: a word entering at each of the 1st to 6th edges after the rise; the other ring resets: an ID read, or reads at every edge, from the 2nd edge) | The two words still in the node when the reset falls leave no answer, the two before are answered, and ring_out_valid is low in reset. The word entering at the 1st edge after the rise is lost, the 2nd is lost or answered, later ones are answered. The first two answers read the reset values, and the config registers read their defaults. |

### Restart race

The first version of the restart race trials expected a write entering at the 3rd edge to be taken, and failed on the RTL in test=resets and test=resets,stall=1,seed=7: the block answered it with ERROR. The interface specification's rule for answers (a word is judged against the registers as they stand after its entry edge) and PENDING from the 3rd edge give a refusal there, so its wording was made exact by entry edge and the trial at the 3rd edge now expects the refusal, with a fourth trial at the 1st edge. The failing run, its log lines and the reasoning are in run record v3 and design review case V3.

### Not covered

* Each reset is placed at one phase of ring_clk, and simulation resolves no synchronizer late.
* Where the interface specification leaves the edge open, either value is accepted: CORE_IN_RESET in a word entering at the edge before the fall and at the 2nd edge after the rise, PENDING after the 5th edge, the word at the 2nd edge after a ring reset, and EARLY_SOF after a core reset falls.
* The bench presents no ring words while ring_rst_n is low.
* The core reset trial ends three fields after the reset, so the new epoch's first command is seen only after the first core reset, where cmd_out had no command waiting.
* A core reset during a pending transfer is tried only with the detection DMA paused (section "short core reset during a pending transfer").
