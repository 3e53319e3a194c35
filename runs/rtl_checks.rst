=======================================
Loudi-CTN: RTL Bench, Coverage, Mutants
=======================================

rtl-1
=====

signoff run signoff/ctn_node.toml --only lock,design,bench,coverage,mutants
on commit 5afb14c. The bench's eleven runs passed in 16.3 s of simulation, and
coverage reached 99.3% of lines (558 of 562) and 98.5% of branches (268 of
272). The four lines not reached are in the command engine of ctn_cfg_sync
(a refused command whose release-map read meets a lookup). The mutant check
failed::

    FAIL  mutants      1 of 2 items passed, 894 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
            note: survivor 19 (all): rtl/ctn_sync.v:17: ... u_sync_event.rst_n stuck at 0
            note: survivor 22 (all): rtl/ctn_request.v:147: ... column_q[1] stuck at 1
            note: survivor 25 (all): rtl/ctn_request.v:235: bit 6 of 'dup_due & ...' stuck at 0
            note: survivor 28 (all): rtl/tile_ingress.v:205: ... entry_drop[1] stuck at 0

The survivors showed weak spots of the bench: duplicates on only some
children and ingress slots, latency checked only against the bound of 33
cycles, and no observation of the blocked rule's timing. The bench then got
duplicates on every child and ingress slot with their STATUS bits, exact
26-cycle latencies for every child as the late one, the blocked rule's window
at the parent port and events right after each reset. The design was not
changed.

rtl-2
=====

The same run with --only lock,design,bench,mutants after those bench changes
(the run folder build/signoff_mut)::

    mutants_percent 96.7 (29 of 30), control_mutants_percent 100.0 (20 of 20)
    rtl_simulation_s 13.8

The one survivor holds the events mask of ctn_apb open (ready_seen_q stuck
at 1). It changes only which STATUS bits a reset of pclk may set in its first
pclk cycles, which the specification allows, so no test can catch it without
forbidding permitted behaviour. It stays listed here.

Figures of the bench in both runs: reductions_per_kcycle 1000,
reduce_latency_cycles 26, release_latency_cycles 11.

rtl-3
=====

The top RTL with the stage-B timing fix (the SRAMs read at E+15 from the
group delay line, the P register at E+16, precomputed stage-B and stage-C
controls, the prefix arbiter and the credit taken from the registered pick)
was run with --only lock,design,bench,coverage,mutants (run folder
build/signoff_mut3)::

    PASS  bench        15 of 15 items passed, 101 s
    PASS  coverage     lines 99.3 % (610 of 614), branches 98.6 % (277 of 281)
    PASS  mutants      96.7 % (29 of 30), control 100 % (20 of 20), 862 s

The survivor is the same one as in rtl-2. The bench figures did not change:
reductions_per_kcycle 1000, reduce_latency_cycles 26, release_latency_cycles
11. make lint passed on the same tree. The pipeline model on the new read
timing passed with 3,704,821 states in 292 s on two threads (make -C model
ctn_pipeline), the same state count as before the change.

rtl-4
=====

The lane adders of stages A and B written as two-operand adds with the
carry-in as a bit below the operands (run folder build/signoff_mut4)::

    PASS  bench        15 of 15 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 855 s   (29 of 30, 20 of 20)

The same survivor as in rtl-2 and rtl-3, and the same bench figures. The
comparator of stage B, rewritten after it as the carry-out of A + ~P + 1,
passed make lint and all eleven bench runs; its mutants run in CI.

rtl-5
=====

The first RTL change after the freeze: capture registers of both
half-vectors ahead of stage A (ctn_vec_capture), with the arrival reads one
cycle later, so the reduction reaches the parent port in cycle 27. Its
reason is signoff-node-3's setup report, where 514 of the 522 failing
endpoints at SS ran from the vector pins of tiles 7 and 8 into stage A.
The bench's latency values and the blocked-rule window of the drift run
were derived again from the changed specification, and the pipeline model
was given the capture stage. Run with --only
lock,design,bench,coverage,mutants (run folder build/signoff_rtl5)::

    PASS  bench        15 of 15 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 866 s
    figures: bench_reductions_per_kcycle=1000 bench_reduce_latency_cycles=27
             bench_release_latency_cycles=11 bench_short_credit_reductions_per_kcycle=304

The survivor is the same as in rtl-2 to rtl-4 (u_apb.ready_seen_q). make
lint passed. Before the bench was changed, the new RTL failed the latency
run ("reduction 27 cycles after the last flit, not 26") and the drift run
("group 23 reduced 52 cycles after the others' flits, not 48 to 50"); with
the expected latency set one too high, the changed bench failed the
latency run as well. The pipeline model passed with 4,730,441 states in
190 s on 4 threads (3,704,821 before the change), and its 13 edited copies
were each caught (make -C model mutants). The errors run's short-credit rate
fell from 320 to 304 per 1,000 cycles, as the parent credit loop is one
cycle longer.

rtl-6
=====

The blocked bits of the request capture (u_request.capture_blocked) lose
their synchronous reset. On node-17's placement (commit 3dafee6) they were
the only setup misses left at SS with ideal clocks: six endpoints, worst
-166.7 ps, TNS -763.9 ps. Their reset gate, an AND3 with the tile's two
request outputs, was placed beside the tile, so the reset crossed the strip
out to it and the result crossed back. The tiles' request outputs are quiet
for at least the last four cycles of the top's reset (Minimum Reset
Lengths), so the bits are zero when the reset ends. Run with --only
lock,design,bench,coverage,mutants (build/signoff_rtl6)::

    PASS  bench        15 of 15 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 842 s

The same survivor and the same bench figures as in rtl-5. make lint and
make check-four-state passed (FOUR-STATE PASS: 488 outputs checked, 230 of
them control, 147 s).

rtl-7
=====

Stage A's lane operation is decoded at E+16 from the op and the has bits
of both vectors and held in the capture registers (ctn_vec_capture), so
stage A starts from registers alone. Its reason is node-17's timing after
global routing, where stage A missed setup at SS by up to 151.8 ps on 508
endpoints and the worst path spent 150 ps from the captured has bit
through the decode to the buffers that carry the operation to the lanes.
Run with --only lock,design,bench,coverage,mutants (build/signoff_rtl7)::

    PASS  bench        15 of 15 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 900 s

The same survivor and bench figures as in rtl-5. make lint passed.

rtl-8
=====

Stage A's lane operation, decoded at E+16, is held in eight register
copies, one for each lane (u_vec_capture.gen_select[k].select_q), marked to
be kept so that synthesis does not merge them, behind a clock gate of their
own (u_vec_capture.u_cg_select) with the capture's enable. The flow leaves
that gate's branch early (CLOCK_EARLY_GATES). Its reason is node-19's
partial sign-off run (signoff-node19p): setup at SS missed by 101.74 ps on
138 endpoints, 134 of them from the single copy u_vec_capture.select_q into
stage A's a_data. On the worst path the data took 904.5 ps, of which 211 ps
ran from the register through the operation's decode and the buffers that
carry it to all eight lanes, and the capture gate's branch was clocked
113.5 ps after the lane gate's. node-20's synthesis kept all 24 copies. Run
with --only lock,design,bench,coverage,mutants (build/signoff_rtl8)::

    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        15 of 15 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 809 s

Mutants caught: 96.7% of all and 100% of control; the survivor is
u_apb.ready_seen_q, as before. The bench figures are those of rtl-5
(latency 27 cycles, release 11). make lint passed.

rtl-9
=====

The subtract bit of stage A's operation (MIN or MAX), which each lane
decoded from its copy of the operation and fanned out to the XOR of all 64
bits of its east operand, is decoded at E+16 in the capture stage and held
in four register copies for each lane (u_vec_capture.gen_select[k].
gen_compare[j].compare_q), each driving 16 bits; the copies are marked to
be kept. Its reason is node-20's partial sign-off run (signoff-node20p):
setup at SS missed by 105.18 ps, 105 of the 116 failing endpoints on paths
from rtl-8's lane copies into stage A, where from a copy's output the
decode (OAI21, NOR2) and the buffers to 64 loads (BUFx10 with 19 loads,
BUFx2) took 298 ps to the first XOR, and the data 928.7 ps. Synthesis in
the flow variant node22 kept all 32 copies. Run with --only
lock,design,bench,coverage,mutants (build/signoff_rtl9)::

    PASS  design       14 of 14 items passed, 34 s
    PASS  bench        15 of 15 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  mutants      2 of 2 items passed, 838 s

Mutants caught: 96.7% of all and 100% of control; the survivor is
u_apb.ready_seen_q, as before. make lint passed. rtl-9 has not been routed
in this session.


rtl-10
======

The arrival word keeps the op of the sweep that stored a partial sum, and
stage B sets MISMATCH when a stored partial meets a sweep of another op
(commit 74da0ae). Its reason is a failing case: group 1 (expected {4, 13},
op MIN) swept partially with child 4's MIN contribution stored, the op
changed to ADD by a context command, and child 13's ADD flit completing
the group; the node sent child 4's contribution added to child 13's with
MISMATCH 0. The bench's new stored_op_case in +test=errors drives five
such cases (MIN then ADD with elements 1000 to 1007 and 5; MAX then MIN on
FP32 and XOR then AND on INT64, each with a second partial sweep under the
new op; ADD then MAX then OR; MIN then ADD then MIN, which is no
mismatch). Built with Verilator in a scratch folder on the RTL of the
commit before and after::

    before:  BENCH FAIL: 4 errors, first: reduction of group 44 differs from the bench reference
             (groups 44, 47, 50 and 53; group 56, the op changed back, passes)
    after:   BENCH PASS, and all 11 runs pass

rtl-11
======

No write strobe of an access phase acts at a pclk edge that samples
apb_presetn low (commit 9cc5470). Its reason is a failing case: the setup
phase of a CTX_CMD write of group 27 at edge N and apb_presetn low before
edge N+1 while the abandoning master drives another value on pwdata; the
command ran on the group that pwdata named. The bench's APB master now
drives other values on pwdata, paddr and pwrite while it abandons a
transfer, and +test=reset_apb opens with this case::

    before:  context command for group 27 (expected 7bb8, op 1, parent 15, enable 1): pslverr 1, expected 0
             release on child 7/8/6: got ... expect ... (the release reached the wrong group)
             group 51, 41 and 52 without their reductions in the loop over reset offsets
    after:   BENCH PASS, and all 11 runs pass

signoff-rtl10 (``signoff run signoff/ctn_node.toml --only
lock,design,bench,coverage,mutants --out build/signoff_rtl10``, worktree
of 9cc5470, 4 cores beside the tile's route, 15 minutes)::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 695 s
            note: survivor 10 (all): rtl/ctn_apb.v:186: u_apb.ready_seen_q stuck at 1 in 'ready_sync & ready_seen_q', in the logic of u_apb.events_live

Coverage 99.38% of lines and 98.94% of branches; mutants 96.7% of all and
100% of control, the survivor as at rtl-9. The lock was not compared,
since the worktree has no lock beside it; make lint passed.
