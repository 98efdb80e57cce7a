Replay protocol models
======================

The replay rules of the queue (speculative wakeup, load-dependence vectors,
hit, miss, refill, partial issue of load-ops and freeing) are checked in two
Murphi models under ``model/murphi``. Both are written at the timing of the
Interface document (sections Wakeup and select, Replay) and are run by
``make model`` with the Rumur model checker (Debian package ``rumur``). The
generated C is compiled with ``cc -O2 -mcx16`` and run on two threads. The
target is not part of CI.

Pipeline model
--------------

``replay_pipeline.m`` models one slice cycle by cycle, with every table that
the replay rules read or write. Idle fields are undefined so that they do
not multiply the state count.

=============================== ===========================================================
Table                           Contents in the model
=============================== ===========================================================
entries                         kind, sources A and C and the load tag, each with a ready
                                bit and a vector, destination, issued state and vector of
                                the ALU-class or plain load micro-op, issued state and
                                vector of a load half, the pending free of an entry
                                selected with an empty vector
age matrix                      written at allocation, read by both selects
dispatch register               the macro-op captured in the previous cycle, with the ready
                                bits and vectors found by the capture compare
broadcast history               one record for each tag broadcast in the last five cycles,
                                with its vector
ALU pipeline                    grant, SRAM-read and issue registers, each with entry and
                                vector
load pipeline                   grant, SRAM-read and issue registers and the speculative
                                wakeup delay line
returns                         registered hit or miss of channel 0, registered refills of
                                channels 0 and 1
``disp_ready``                  registered, from free entries less the captured macro-op
=============================== ===========================================================

A vector is held as five bits inside a cycle. Bit i names the load whose hit
or miss is applied i cycles later, so bit 0 is applied at the start of the
cycle and bit 4 is the load broadcasting in it. Every vector shifts by one at
the clock edge, as the Interface document states for the entries.

The model has three entries, three tags, one ALU port, one load port and one
dispatch lane. Kinds are ALU (source A), compare-and-branch (A and C), load
(A) and load-op (A for the load half, C and the load tag for the op half).
Source B is left out, because it behaves exactly as A. The environment is
nondeterministic in every cycle within these rules:

* Rename presents at most one macro-op when ``disp_ready`` is high. A
  destination (and a load tag) is a tag whose last value has been final for
  six cycles after its broadcast and that no queued or issuing micro-op reads.
  A source is reported ready only when its value is final, may be reported
  not ready until six cycles after the broadcast that made it final, and is
  reported ready after that.
* The execution side returns a hit or a miss four cycles after a load leaves
  its port, unless it discarded that load. It discards a micro-op on a port
  whose ``vec`` names a miss on this or the previous cycle.
* A refill arrives in any later cycle for each missed load, on channel 1 or,
  when channel 0 carries no hit or miss, on channel 0.

Message model
-------------

``replay_messages.m`` follows two loads, L1 and L2, and two dependents, D1
and D2, that are already in their entries. L2 may take its address from L1,
D1 reads L1 and may read L2, and D2 reads L2 and may read L1. D2 may be the
op half of a load-op whose load half is L2. The 16 combinations are the start
states. L1 and L2 use different load ports, so hits and misses can meet on
both channels in one cycle, and D1 and D2 share one ALU port with D1 older.
In every cycle each port may grant or be held by an older micro-op outside the
model, so a dependent can be selected in any cycle of a load's shadow.

Each message is checked against the state of its receiver, and a message
that the state does not expect is an error:

=============================== ===========================================================
Message                         Expected state of the receiver
=============================== ===========================================================
speculative wakeup of load L    every source that reads L is not ready, and L has not
                                broadcast before
hit or miss of L                L has broadcast speculatively, and this is the fourth cycle
                                after that broadcast
miss of L                       every micro-op selected with L's bit still owns its entry
refill of L                     L missed and has not been refilled, and no source that
                                reads L is ready
discard at a port               the queue has returned the micro-op to waiting, or holds
                                it selected with a non-empty vector
=============================== ===========================================================

Properties
----------

Both models check the same four properties.

=========== ===============================================================================
Property    Check
=========== ===============================================================================
ownership   An entry is freed exactly once. A grant-stage copy reads the payload SRAM only
            from an entry that its micro-op still owns, and no allocation writes that word
            at the same edge. A micro-op removed by a miss still owns its entry and is
            waiting there again. A micro-op leaves a port for good at most once.
data        A micro-op that leaves a port and is not discarded finds every source final:
            an ALU-class value from the cycle after its producer's port cycle, a loaded
            value from the cycle of its hit, a refilled value from four cycles after the
            refill message. No vector keeps the bit of a result that has been applied.
order       The ALU and load selects grant the oldest ready micro-op of their port,
            measured against the dispatch order (pipeline model only).
deadlock    From every reachable state the queue can still drain, every entry freed and
            every miss refilled (Rumur liveness property).
=========== ===============================================================================

Cover properties show that the checked states reach the cases named in the
design review rows R1, R3, R4 and R5. Among them are a capture that matches
the oldest history record, a miss that deletes a history record or meets a
captured macro-op, a miss that removes a grant, SRAM-read or delay-line copy
or meets a copy on its port, a refill while the queue is empty, a miss while
another missed load awaits its refill, a micro-op that held two load bits,
and an op half selected on a speculative wakeup. Rumur reports a cover that is
never reached as an error, so ``make model`` fails if one is lost.

Results
-------

Figures from ``make model`` on this machine, with two threads:

==================== ========== ========== ======== ========
Model                States     Rules      Time     Result
==================== ========== ========== ======== ========
``replay_messages``  9,368      108,416    3 s      no error
``replay_pipeline``  1,396,318  2,065,546  109 s    no error
==================== ========== ========== ======== ========

A run of the pipeline model with ``ENTRIES`` set to 2, made by hand and not
part of ``make model``, explored 661,264 states in 43 s, also without error. Neither model found a counterexample to the rules as stated
in the Interface document, read with the decisions below.

Each check was seen to fail. ``make model-faults`` builds a copy of each
model with one seeded fault (the ``FAULT`` constant) and passes only if every
copy gives a counterexample. That run took 7 min 51 s.

====== ==================================================================== =====================================
Fault  Pipeline model                                                       First failing check
====== ==================================================================== =====================================
1      an entry selected with an empty vector is freed at the end of G      SRAM read of a freed entry
2      the capture compare covers four cycles of history instead of five    liveness (lost wakeup)
3      a miss leaves history records that hold its bit                      vector bit left after its result
4      a miss leaves the dispatch register alone                            vector bit left after its result
5      the issue-register copy in the cycle of an applied miss enters the   source not final at the port
       delay line
6      refill broadcasts are not recorded in the history                    liveness (lost wakeup)
7      the ALU select grants the youngest ready micro-op                    ALU select is not oldest-first
8      a load half frees its load-op once its vector empties                SRAM read of a freed entry
9      a miss leaves the load SRAM-read stage alone                         source not final at the port
10     rename reuses a tag as soon as it sees its value                     broadcast reaches a ready source
====== ==================================================================== =====================================

====== ==================================================================== =====================================
Fault  Message model                                                        First failing check
====== ==================================================================== =====================================
1      the execution side discards only on a miss of the same cycle         dead copy is executed
2      a miss leaves the SRAM-read stage alone                              micro-op executes without its data
3      a load half frees its load-op once its vector empties                discarded micro-op is final
4      a miss cancels selected micro-ops but not ready sources              refill reaches a ready source
====== ==================================================================== =====================================

Decisions
---------

Where the Interface document leaves a question open, the models assume the
answer given here. Each of these belongs in the specification.

**The issue-register copy in the cycle of an applied miss.** A load on its
port in G+8, the cycle in which a miss that it depends on is applied, still
appears on the port and is discarded there. The Interface document lists the
grant, SRAM-read and delay-line stages as removed, and the vector shift at
the end of G+8 drops the bit, so the copy could enter the delay line and
broadcast its tag in G+9 with no hit or miss to follow. The model assumes
that the copy is dropped from the delay line. Fault 5 is the counterexample.

**History depth and tag reuse.** The capture compare in cycle P covers the
records of P-5 to P-1 and the broadcast of P, and the allocation cycle P+1
compares against its own broadcasts. With rename seeing a value no later than
six cycles after its broadcast, five cycles of history are exact and four
lose a wakeup (fault 2). A record is only correct while its tag still names
the same value, and rename may see a value, and so reuse its tag, before the
six cycles have passed. The model assumes that rename presents a tag as a
destination no earlier than six cycles after its last broadcast, and not
while a queued or issuing micro-op reads it. Fault 10 shows a consumer of the
new value woken by the old record. A history kept for six cycles, as the
Interface document words it, needs seven cycles before reuse. Deleting the
records of a captured destination tag would remove the rule but costs a
compare of every lane's destination against the history.

**Rename's view of speculative broadcasts.** The statement that an ALU-class
broadcast in B is visible from B+6 is read as applying only to a broadcast
that was not cancelled. A broadcast whose load bits all hit is final by B+4.

**Free after the last hit.** An entry selected with a non-empty vector is
freed at the end of the cycle in which its last hit is applied, which is
never earlier than the end of G+1, the point at which an entry selected with
an empty vector is freed.

**Op half readiness.** The op half needs both its load half selected and the
load tag woken, as the Interface document states. The model keeps both terms.

Both models also assert one property of the timing. Every bit that a load
holds when it is selected is applied by G+4, before its speculative broadcast,
so a load's broadcast carries only its own bit. The delay line still needs
the vector, to remove the load when one of those bits misses in G+4.

Bench cases
-----------

Each counterexample is a testbench case. Cycles are counted from the first
load's or producer's select G, as seen on its port in G+3. "Not ready" means
``disp_src_ready`` low for that source. Every case checks the data and
ownership rules above through the scoreboard, the issue counters and the
SRAM model's read-and-write check.

#. *Reuse of a just-freed entry (pipeline fault 1, R3).* Keep a slice full
   and its lane valid. ALU op A is selected in G with an empty vector. The
   next macro-op of that lane must not be written into A's entry before the
   end of G+2, A must appear on its port in G+3 with its own payload, and the
   SRAM model must see no read and write of one word at one edge.
#. *Oldest history record (pipeline fault 2, R1).* ALU producer P is selected
   in G and broadcasts in G+1. Consumer C is presented in G+6 with that source
   not ready, and must be selected in G+8. Repeat with a load producer that
   hits: C presented in G+9 with the source not ready must be selected in
   G+11. Repeat with C presented in G+7 and G+10 respectively, with the
   source reported ready.
#. *Consumer presented after the miss is applied (pipeline fault 3).* Load L
   is selected in G and misses (message in G+7). Consumer C is presented in
   G+8, and in a second run in G+9, with the source not ready. C must not
   appear on its port before the refill. With the refill in R, C is selected
   in R+1 at the earliest.
#. *Consumer in the allocation stage at the miss (pipeline fault 4).* As case
   3, with C presented in G+7, so that it is captured with L's bit and is in
   the allocation stage when the miss is applied in G+8.
#. *Dependent load on its port when the miss is applied (pipeline fault 5).*
   Load L1 is selected in G. Load L2, whose address is L1's value, is
   presented in G+3 with the address not ready, is woken in its allocation
   cycle G+4 and is selected in G+5. Consumer C of L2 waits in the slice. L1
   misses. L2 appears on its load port in G+8 with ``iss_ld_vec`` bit 2j+1
   set, and the bench sends no hit or miss for it. No speculative broadcast of
   L2's tag may follow in G+9, so C must not appear on its port before L2 has
   issued again after L1's refill.
#. *Refill while the queue is empty (pipeline fault 6).* Load L is selected
   in G and misses, and the queue is otherwise empty. The refill arrives in R.
   Consumer C is presented in each of R+1 to R+6 in separate runs, with the
   source not ready. C must be selected.
#. *Oldest-first across kinds (pipeline fault 7).* Load-op X is presented in
   P and ALU op Y, which reads X's load tag, in P+1. X's load half is selected
   in P+2, and both X's op half and Y are woken in P+6. X's op half must reach
   the ALU port in P+9 and Y in P+10.
#. *Pointer-chasing load-op that hits (pipeline fault 8, R4).* Load L is
   selected in G. Load-op X, whose address is L's value, is presented in G+2
   with the address not ready, and its load half is selected in G+4 on L's
   speculative wakeup. L hits. X's op half is selected in G+8 on X's own
   speculative wakeup. The entry must stay valid until the op half has been
   read, and the op half must reach its port in G+11 with X's payload.
#. *Dependent load in the SRAM-read stage at the miss (pipeline fault 9 and
   message fault 2, R5).* Load L1 is selected in G and load L2, whose address
   is L1's value, is presented in G+4 and selected in G+6. L1 misses. L2 must
   not appear on its port in G+9. Repeat with an ALU dependent selected in
   G+6, and with both selected in G+7.
#. *Tag reuse at the history boundary (pipeline fault 10).* A producer of tag
   T broadcasts in B. The bench's rename model presents T as a new
   destination in B+6 and a consumer of the new value in B+7 with the source
   not ready. The consumer must wait for the new producer. The bench's rename
   model must never reuse a tag earlier, and asserts that.
#. *Discard of the previous cycle's miss (message fault 1).* Load L is
   selected in G and ALU dependent D in G+5, so D is on its port in G+8 with
   ``iss_alu_vec`` bit 2j+1 set. L misses. The bench's execution model must
   discard D there, and D must issue again after the refill.
#. *Load-op whose load half misses after its address load hit (message fault
   3, R4).* Load L1 is selected in G, and the load half of load-op X, whose
   address is L1's value, in G+4. L1 hits, X's op half is selected in G+8,
   and X's load misses in G+11. The op half must be discarded on its port and
   must issue again after X's refill, and the entry must be freed only then.
#. *Woken consumer held off its port through the shadow (message fault 4).*
   Load L is selected in G. Consumer D is woken in G+4, but older ready ALU
   operations hold the slice's ALU port from G+4 to G+7. L misses. D must not
   be selected before L's refill.

What the models leave out
-------------------------

* One slice, one dispatch lane and at most one macro-op presented in a cycle.
  Four lanes, the cross age matrix, the second slice of a load pair, and a
  producer and consumer presented in the same cycle on different lanes are
  not modelled.
* The pipeline model has one load port, so hits and misses use channel 0
  only. Results on both channels in one cycle are covered by the message
  model, which has no dispatch, history or allocation.
* Source B, payload contents, ``disp_ready`` beyond the entry count, reset,
  the memory BIST, slice enables and the counters are not modelled.
* The data check relies on the availability times above, which restate the
  Interface document's timing. Bypass timing in the RTL is not checked here.
* The liveness property shows that the queue can always drain. It does not
  require fairness, so a run in which every load misses forever is not
  reported.
* The environments are written from the Interface document. The tag reuse
  rule is an assumption on rename, and fault 10 shows that the models depend
  on it.
