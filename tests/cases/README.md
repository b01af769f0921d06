# Test inputs

`config_default.json` holds the configuration registers by name as real values, which are rounded to FP32. It is written by hand, and the runs below are generated from it.

Each testbench run has a directory (`workload`, `overlap`, `cmdstall` and so on) written by `tools/gen_workload.py` with the reference model. The files are read by `tb/trk_tb.sv` with `$readmemh`:

| file | contents |
|---|---|
| `core.hex` | dump-port program: dump words, end-of-dump markers, waits |
| `fab.hex` | inbound packet program: packet words, waits |
| `ctl.hex` | resets, ready modes of `cmd_ready` and `pkt_out_ready`, end of run |
| `cmd.hex` | expected command words and command-set markers |
| `rep.hex` | expected report packets |
| `sta.hex` | expected status replies, with a don't-care mask per word, and checks of the truncated count against untracked channels |

Where the interface leaves the order of a packet and an end-of-dump marker free, one channel's command words and report of an epoch may come whole or not at all. `cmd.hex` and `rep.hex` then mark them as an outcome group (kind 5), and the testbench takes the group when its first word or report arrives and skips it otherwise. The n-th group of both files must be decided alike, and a run has no more groups than end-of-dump markers taken within 12 core cycles after an inbound word.
