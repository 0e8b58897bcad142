Bench checks: latency, mutant survivors and run time
====================================================

The top's sign-off run ``top_2`` caught 27 of its 30 mutants over all modules
and 19 of 20 in control logic, which passes, but left four survivors::

    survivor 8 (all): rtl/slice/kes.sv:195: 'lambda_symbol[i] != 8'h00' stuck at 1, in the logic of u_slice1.u_kes.lambda_size
    survivor 13 (all): rtl/top/response_bank.sv:79: u_response_merge.g_bank[0].u_bank.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_response_merge.g_bank[2].u_bank.ready
    survivor 14 (all): rtl/common/sync_2ff.sv:14: u_csr.u_request_sync.meta inverted
    survivor 92 (control): rtl/top/response_bank.sv:67: 'complete & empty' stuck at 0 in 'complete & empty & ~landing', in the logic of u_response_merge.g_bank[1].u_bank.bypass

The RTL is frozen, so each survivor was answered in the testbench or shown to
change nothing at the ports.

Host-port latency
-----------------

Survivor 92 turns off the direct load of bank 1's head register, so every
line of slice 1 passes through the bank's SRAMs. Data, order and rate stay
the same, and each response arrives two cycles later. The interface
specification gave no latency, so the bench had nothing to hold it to.

The latencies were measured with the testbench itself, in a new first phase of
the sweep run: one request at a time through the idle block on every slice,
with the memory model at its fastest and the host ready in every cycle. The
model then takes each command in the cycle in which it is offered, offers
beat 0 in the cycle after the command's transfer and beat 1 in the cycle after
that, so the line's last beat is transferred 2 cycles after its command. Every
figure counts ``clk_core`` edges between the two transfers (``bash tb/run.sh``,
sweep run, on the frozen RTL):

================================== ========== ========== ========== =====
Lone request                       Request to Command to Last beat  Total
                                   command    last beat  to host
================================== ========== ========== ========== =====
Write (``host_wr`` to completion)                                   3
Clean read                         4          2          12         18
Read with a tag mismatch           4          2          46         52
Read with one failed device        4          2          46         52
================================== ========== ========== ========== =====

The failed-device reads covered every device, 0 to 9, spread over the slices.

A trial on a copy of the bench outside the repository also gave 46 cycles from
the last beat for one symbol error, for eight random symbol errors and for
single errors at positions 3 and 79, and 45 for twelve random errors
(uncorrectable). The uncorrectable case is not specified. At 8 Chien positions
the corrected line thus reaches the host port 46 cycles after its last beat
at the slice port, against the requirements' estimate of about 44 and the
specification's planned 44 (which already records a measured 46).

These figures, with the turnaround of 2 cycles, now stand in the interface
specification, section "Latency". The sweep run checks every part of every
lone request against them and fails with the slice, the kind of request and
both numbers.

Seen to fail
~~~~~~~~~~~~

The survivor's change was applied to a copy of the RTL outside the repository
(a parameter on the copy's ``response_bank`` forces bank 1's term
``complete & empty`` to 0). The sweep run then failed on slice 1 alone, as
expected::

    FAIL test=sweep               2.08 s
         BENCH FAIL: t=684500 cycle 684: lone clean read, slice 1: 14 cycles from the last memN_rdata beat to host_rsp, specified 12
         BENCH FAIL: t=684500 cycle 684: lone clean read, slice 1: 20 cycles from host_rd to host_rsp, specified 18
         BENCH FAIL: t=760500 cycle 760: lone read with device 1 failed, slice 1: 48 cycles from the last memN_rdata beat to host_rsp, specified 46
         BENCH FAIL: t=760500 cycle 760: lone read with device 1 failed, slice 1: 54 cycles from host_rd to host_rsp, specified 52

Slices 0, 2 and 3 passed in the same run.

Survivors 8, 13 and 14
----------------------

Survivor 14: counters after a core reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant reads the first flop of the counter request's synchroniser
inverted, so the core side sees the complement of the register block's
request. The toggle handshake then copies the counters when request and
acknowledge differ instead of when they agree. In traffic it keeps running,
faster than before, and no counter read differs. A core reset alone stops it:
the register block is left waiting with the request at 1 and the acknowledge at
0, and after the reset the core side sees that request as 0 and answers
nothing. Only the reset value of the inverted flop gives the core one cycle of
request, and the one-cycle acknowledge pulse restarts the handshake only when
a ``clk_csr`` edge happens to sample it. Otherwise the copies never refresh
again, and every counter reads its value from before the reset until the next
register reset. The resets run only read the counters after a register reset,
which restarts the handshake, so the mutant survived.

The resets run now has two more core resets alone, after four corrections
have been counted. Each ends at a fixed point of the ``clk_csr`` period (0 and
4 core cycles after a ``clk_csr`` edge, so that at most one of them can meet
the pulse). CTRL is read in the first register access after the reset, and 40
``clk_csr`` cycles later every CORRECTED_k must read 0, since a core reset
clears the counters and the copies are at most about 30 ``clk_csr`` cycles old
(interface specification, sections "Registers" and "Resets"). On a copy of the
RTL outside the repository with the first flop of ``u_request_sync`` read
inverted, the resets run failed after the first of these resets::

    FAIL test=resets              3.22 s
         BENCH FAIL: t=2082370 cycle 2082: CORRECTED_0 40 register cycles after a core reset alone: register 10 reads 0000000b, want 00000000 (mask 0000ffff)
         BENCH FAIL: t=2122370 cycle 2122: CORRECTED_1 40 register cycles after a core reset alone: register 14 reads 0000000d, want 00000000 (mask 0000ffff)
         BENCH FAIL: t=2162370 cycle 2162: CORRECTED_2 40 register cycles after a core reset alone: register 18 reads 0000000b, want 00000000 (mask 0000ffff)
         BENCH FAIL: t=2202370 cycle 2202: CORRECTED_3 40 register cycles after a core reset alone: register 1c reads 00000007, want 00000000 (mask 0000ffff)

The unmodified RTL passes it.

Survivor 8: the solver's evaluator degree test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sets ``lambda_size`` of slice 1's solver to 9, so the last term of
the solver's failure flag, ``omega_size >= lambda_size``, is never true. No port
or register can show this, because in the frozen RTL that term is never the
one that decides the flag:

* ``locator[0]`` is never zero. It is loaded with 1, and every iteration sets
  it to ``lead_divisor * locator[0] ^ lead_remainder * partner[0]``.
  ``partner[0]`` is loaded with 0 and set to 0 in every iteration, and
  ``lead_divisor`` is the top syndrome or 1 at the load, and afterwards is
  only replaced on a swap, by a nonzero ``lead_remainder``.
* For a bound v from 1 to 8, the shift puts ``locator[v-i]`` in
  ``lambda_symbol[i]`` (zero above i = v), so ``lambda_symbol[v]`` is
  ``locator[0]`` and ``lambda_size`` is v+1. The evaluator is taken from
  ``remainder[17-v+i]`` for i up to v-1 only, so ``omega_size`` is at most v.
* Hence, whenever the bound lies in 1 to 8, ``omega_size < lambda_size``, and
  outside that range the bound term sets the flag already.
  ``chien_forney`` counts the locator's degree itself, so ``lambda_size`` has
  no other reader.

A scratch bench outside the repository ran the solver's RTL on 60,400
syndromes (random syndromes, errors beyond the code, quotients Omega/Lambda of
every degree pair, sparse and partly zeroed syndromes). ``omega_size >=
lambda_size`` was never true, with or without another term. The bench's
evaluator-degree cases (vectors run) are uncorrectable because the bound
reaches 16 minus the evaluator's degree, above 8. An uncorrectable pattern
whose locator degree differs from its root count is judged by
``chien_forney``'s root count, which the vectors and sweep runs already cover,
and which the mutant does not touch.

Survivor 13: reset of a bank's drain ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant takes the reset off bank 2's ``ready`` register, which drives
``rsp_ready`` towards slice 2. During a core reset the register then keeps
computing its value, which is 1 once the bank is emptied, instead of 0. From
the first edge after the reset ends both versions compute the same value from
the same state. In every one
of those cycles the clamp gates hold ``slice_rsp_ready`` of slice 2 low: their
isolate copies take their reset value 1 at the first edge of the reset and
follow the isolate synchroniser, itself reset to 1, only two edges after the
reset ends. The bank's own input register samples ``rsp_valid & rsp_ready``,
and the clamped ``rsp_valid`` is low over the same cycles. With ``test_mode``
at 1 the clamps are open, but the slice is then in reset from the second
edge of the core reset until two edges after its end, and no drain beat is
transferred either. So no port or register differs, and no test can catch
this mutant. A copy of the RTL outside the repository with the mutant in
bank 2 passed all nine runs, as expected.

Mutant run after the changes
----------------------------

``signoff run signoff/mds_top.toml --only mutants`` on the new bench, with the
same draw:

=================== ============== ==============
Draw                Run ``top_2``  After
=================== ============== ==============
All modules         27 of 30       28 of 30
Control logic       19 of 20       20 of 20
=================== ============== ==============

Survivor 14 is now caught by the resets run and survivor 92 by the sweep run.
Survivors 8 and 13 remain, for the reasons above. The slice's own mutant run
was not repeated.

Bench run time
--------------

Run one after another by ``tb/run.sh``, the bench's nine runs took 25 to 43 s
of wall time in this work, depending on the machine's load, which looked close
to the sign-off's limit. The sign-off command's help (group function, check
bench) asks that all runs together stay under 40 s, and its report then adds
the note "the runs took N s in all; over 40 s makes gatesim and mutants slow".
That figure (``rtl_simulation_s`` in the report) is the sum of the runs'
processor time, and it is an aim, not a time-out. The time-out comes from the
installed command's bench check, since the help gives none: each run is ended
after 10 minutes (multiplied by ``patience``) and then fails, and the runs go
side by side, one core each, up to the cores the command is given. A mutant
run is stopped after 10 s plus five times the processor time of the same run
without a mutant. So the runs' wall time one after another is not what the
sign-off judges.

Profiling the csr run (``perf``) put about 95% of its processor time in the
four slices' logic and the rest in the bench, so no run can be made cheaper
without simulating fewer cycles, which would shorten what the bench checks.
``tb/run.sh`` now runs up to four at a time (``TB_JOBS``), fails a run that has
no verdict after 600 s (``TB_RUN_SECONDS``, the sign-off's own time-out), and
prints each run's wall and processor time. A run cut short by a 3 s limit
failed with "no verdict after 3 s", and the sweep run on the copy with
survivor 92 failed with its latency lines.

The same bench (with the checks above) was timed both ways back to back on the
loaded machine. Neither figure includes the build.

============================== ================== ==================
Figure                         One after another  Four at a time
============================== ================== ==================
Load average (1 minute)        17.9 to 19.1       19.1 to 22.0
All nine runs, wall            40.4 s             13.5 s
Longest run, wall              11.6 s (workload)  8.2 s (workload)
Processor time, sum            34.9 s             36.3 s
============================== ================== ==================

The sign-off's own bench check (``--only lock,design,bench``, top), run at a
load of about 21, gave a longest run of 7.2 s wall and 31.0 s of processor
time in all, against 30.2 s in run ``top_2``. The new checks add 2,400
simulated cycles to the sweep and resets runs, 3.0 s of processor time at that
load (old and new bench side by side). The longest run under load thus stays
50 to 80 times below the 10-minute time-out. The 40 s aim on processor time is
met with 9 to 22% to spare, and that margin is what any further check has to
fit into. ``patience`` in the sign-off configuration would only raise the
time-out, which is not near, so it was left alone.

Not checked
-----------

The slice's mutant run, gate-level runs and coverage were not repeated with
the new bench. The latency figures hold for the memory model's fastest
answer and for ``CHIEN_POSITIONS`` = 8 only. In the first runs of
``--only lock,design,bench`` the design check of both levels failed on flow
settings files that the design files still named after the settings had been
split by stage. Once they named the new folders, lock, design and bench passed
at both levels on the final bench.

Survivors 8 and 13 after release 1.3
------------------------------------

The mutants check of the release 1.3 sources (``signoff run
signoff/mds_top.toml --only mutants``) again caught 28 of 30 mutants over all
modules and 20 of 20 in control logic, with survivors 8 and 13 as above. Both
were looked at again in every mode that the interface specification allows:
``test_mode`` and ``scan_en`` at 1, isolation, slice reset, a core reset
alone, a register reset alone, and any reset length of 16 cycles or more.
Neither changes a register, a handshake or a payload that is read in any of
them, so no test was added and the bench is unchanged. Each argument is now backed by a proof, run with
SymbiYosys on copies of the RTL outside the repository.

The sign-off's own proof of a mutant runs on the whole flattened top and is
stopped after 20 s of processor time. For both survivors it stopped without
an answer (its logs are empty). It also cuts out cell instances, the clamp
gates of ``iso_clamps`` among them, so it cannot see that the clamps hold the
drain handshake low. Mutant 13 therefore stays a survivor of that proof.

Survivor 8
~~~~~~~~~~

The mutant is the term for i = 8, so ``lambda_size`` is always 9 and
``omega_size >= lambda_size`` is never true. The flag is read only by
``chien_forney``, which loads it with a located line (``in_valid`` and
``in_ready``). A copy of ``kes.sv`` computes the mutant's flag beside the real
one. The solver is reset in the first cycle, and every input is free after it,
the reset included, so that core and slice resets fall at any time. Test mode,
isolation and the register reset act on the top's clamps, clock gates and
control bits, and ECC off only keeps syndromes away from the solver, so none of
them reaches a state that this model leaves out. The slice's scan chains are
stitched in the layout, and its RTL ties ``scan_out`` to 0.

===== ================================================ ============ ==========================
Check Property of the solver                           Engine       Result
===== ================================================ ============ ==========================
1     With ``out_valid``, both flags agree             ABC PDR      proved, 20 s
2     Check 1, with ``locator[0]`` and the divisor's   k-induction, proved, 50 s
      lead nonzero and ``partner[0]`` zero while busy  Yices
      or valid
3     Both flags agree in every cycle, ``out_valid``   BMC, Yices   fails at step 1
      or not
4     Check 1 for a mutant that reads                  k-induction, induction fails, no proof
      ``lambda_symbol[1] != 8'h00`` as 0               Yices
===== ================================================ ============ ==========================

Check 3 fails because ``locator`` has no reset, and it shows that the
check is live. No counterexample trace of check 4's mutant was found
in 20 minutes of PDR, so check 4 shows only that the proof does not pass
a false claim.

Survivor 13
~~~~~~~~~~~

The earlier argument has one edge wrong. The slice's own reset flops
(``rst_read`` and its six neighbours in ``mds_slice``) copy ``slice_rst_n`` at
the second edge of a core reset, and the drain register is cleared from the
third. With ``test_mode`` at 1, the slice therefore sees the mutant's ready,
computed from the state before the reset, at the second edge while its drain
still works, and it can hand over one beat that the unmutated bank refuses.
That beat is lost in both versions, because the bank is still in reset at the
third edge. From then on the argument holds: the drain valid is low until the
bank leaves reset, and with ``test_mode`` at 0 the clamps hold the slice's
ready low throughout.

A core reset that is seen at only two edges (a pulse on ``rst_core_n`` shorter
than one ``clk_core`` period that spans no rising edge) does show the mutant.
The bank leaves reset at the third edge, when the drain register of slice 2
has not been cleared yet, and with ``test_mode`` at 1 the mutant's bank takes a
waiting beat that the RTL never takes. The interface specification (section
"Conventions") asks for at least 16 cycles of reset, so no test can hold the
block to an outcome there.

Three models cover the rest:

* Bank side: ``slice_clock``, the clamps of slice 2 and bank 2 as RTL, with the
  mutant's ready computed beside the real one. The slice's outputs are free,
  except that its drain valid is low after an edge at which its reset flop is
  set. The core reset is held for at least N edges once raised, and every other
  input is free.
* Slice reset: the whole ``mds_slice``.
* Read queue: two copies of ``rq``, of which the second sees a free drain
  ready at every edge at which the slice's reset input is low. They start from
  zeros, and the SRAM models store one 4-bit lane of each word, which is read
  back on every lane. Both copies get every write, so a difference can only
  come from a read.

=========== ==================================================== ============ ======================
Model       Property                                             Engine       Result
=========== ==================================================== ============ ======================
Bank side   The bank takes the same beats with either ready. The ABC PDR      proved for N = 3 and
            slice sees a different ready only at edges with                   16, fails at step 2
            ``rst_n`` low, and never with ``test_mode`` at 0.                 for N = 2
            After an edge at which it sees one outside its own
            reset, neither bank takes a beat.
Slice reset Drain valid is low after an edge at which            k-induction, proved
            ``rst_read`` is set                                  Yices
Slice reset The same one edge earlier (the earlier argument)     k-induction, fails at step 2
                                                                 Yices
Read queue  Outside the cycles in which ``rst_read`` is set,     BMC, Yices   none to step 10
            every handshake and status output agrees, and every
            payload agrees where it is read
Read queue  The same with the ready free at every edge           BMC, Yices   fails at step 5
=========== ==================================================== ============ ======================

The read queue check stops at step 10 because step 11 did not finish in
30 minutes. Within that bound it does reach the case that matters: an earlier
form of it, which also compared the outputs in the reset flop's cycle, failed
at step 5 on a beat that one copy handed over at the edge where the slice's
reset input went low.

Result
~~~~~~

================== =============== ===============
Draw               Release 1.3     This check
================== =============== ===============
All modules        28 of 30        28 of 30
Control logic      20 of 20        20 of 20
================== =============== ===============

The mutants check passed in 825 s on three cores. The bench check (``--only bench``) passed
all nine runs, with 19.8 s of processor time in all (``rtl_simulation_s``)
against the 40 s aim.

Not checked
~~~~~~~~~~~

The read queue check is bounded, from a start of zeros, with SRAM words cut to
one lane. In the one cycle in which the read queue's reset flop is set, the
other slice modules were not modelled taking its outputs. Each has its own
reset flop, set at the same edge, but that they drop what they take in that
cycle rests on reading the RTL. The slice clock gate is open in the models,
as it is while a core reset or a slice reset lasts. A bounded check of slice
2 and the whole response buffer, original beside mutant, gave no answer past
step 8 in 8 minutes and was stopped. The bench holds ``scan_en`` and
``test_mode`` at 0, so nothing in test mode is simulated.
