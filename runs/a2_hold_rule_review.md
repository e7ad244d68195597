# Review of the proposed hold rule (slice S5 to S7)

Scope: slice.rst (Pipeline, Forwarding, Proposed hold rule, S5, S6, S7,
Recall buffer, Replay queue, ECC), interface.rst (Latency and throughput,
Allocation and victims, Order), plan.rst. I read no RTL or testbench.

Notation. All requests go to one slice and one set s, which is full (no
invalid way). wN is way N, and pair k holds w2k and w2k+1. "cN" is a sharer
count as victim selection uses it (coarse counts times four). P is the
rotating way pointer. RS is read-shared, RO is read-own. The miss is M. R1
is the request in S6 and R2 the request in S7 when M is in S5. B is the
request right behind M, and C is the request behind B. At cycle t M is in
S5, R1 in S6 and R2 in S7. At t+1 M is in S6 and B in S5. At t+2 M is in S7.

## Findings

### R1 (serious): the request behind the miss needs the final way, and the plan does not say how it gets it

Today B's S5 learns M's allocated way from flags of M's S6 register ("S5,
requests one and two ahead: tag, state, format, count and first pointer of
their allocated way"). With the proposal, M's S6 register holds two
candidates, and the final way exists only as S6 logic in the same cycle as
B's S5. The proposal covers only B's recall match and says nothing about
B's tag compare, hit way, counts or victim selection.

Case A (wrong hit way). P=0, every way c2. The lines are A in w0 and L1 in w1.
1. RS A by a new agent. w0 goes to c3.
2. RS X (absent) by agent 2. First choice w0 (updated). Second choice w1.
   In S6, w1 (2) beats w0 (3), so the final way is w1 and L1 is evicted.
3. RS X by agent 3. This must hit w1 with prior sharers {2}. If B uses the
   registered first choice, it hits w0. Its S7 then writes X's entry over
   w0 and loses line A with no recall, so A's sharers are no longer tracked.

Case B (duplicated recall, lost line). Steps 1 and 2 as above, then:
3. RS Y (absent). By the specification, after M the counts are w0=3,
   w1=1 (X) and the rest 2, with P=1, so the victim is w1 (X). If B sees X
   in w0, it picks w0. w0 is R1's way (now two ahead), so S6 runs again and
   takes w1 (c2 < c3). The victim data that B's S6 loads are still L1's,
   because M writes only at the end of t+2. The result is a second recall
   of L1 while the first still has acknowledgments due, and X is
   overwritten with no recall.

Timing. If B instead takes the final way by logic, M's S6 choice (compare
of the first choice with the updated ways, a three-way count minimum, the
pointer tie) comes before B's S5 merge flags. It then comes before B's tag
compare result, B's victim selection, allocation and hold. The plan says
the stages "none of them waits for the deep logic of another" and that the
addition "stays off the path from the S4 compare to the S5 way registers".
That does not hold for B.

Tests. Bench: cases A and B, in allocation_wait, against the reference
model (responses and invalidation addresses). Assertion: no two recall
entries with due > 0 hold the same line. Assertion: the way that B
forwards for M equals M's way in the S7 register one edge later.

### R2 (serious): the recall match of B against "both choices" misses a third candidate

The final way is one of: the first choice, the second choice, or *the
other* updated way. When the first choice is R1's way u1, the winner can
be R2's way u2, which is neither choice.

Case. P=0. w0 = L0 in pointer format {0,4,8,12} (c4). w1 = L1 in coarse
format with groups {0,1} (c8). w2 to w7 coarse with four groups (c16).
1. (R2) RS L1 by agent 8. Group 2 is added, so w1 goes to c12.
2. (R1) RS L0 by agent 16. This converts to coarse with groups 0 to 4, so
   w0 goes to c20.
3. (M) RS X. First choice w0 (updated). Second choice, without w0 and w1,
   is w2 (c16). In S6: w0 20, w1 12, w2 16, so the final way is w1, which
   is correct.
4. (B) RS L1 by agent 9. This must match the recall of L1 and wait. B
   compares only with the tags of w0 and w2, so it finds no match. It is
   answered before the recall retires with L1 present, and its agent is
   granted L1 outside the recall, so an invalidation is lost.

A simpler form: P=0, every way c2. R2 is an RS to w1 by an agent that is
already a sharer (no change). R1 is an RS to w0 by a new agent. The final
way is w1 and the choices are w0 and w2.

Timing. B is in S4 in the same cycle that M makes both choices in S5.
"Compares its line in S4 with the tags of both choices" therefore puts M's
S5 victim selection and a tag multiplexer in front of B's S4 compare. That
is more than "one multiplexer more". Fix: keep the eight per-way compares
of B's S4 against M's entries, as now, and select them in B's S5 with M's
final one-hot. This covers every candidate. The late select remains (R1).

Test. Bench: the sequence above. The response of step 4 must come after
the retirement, with state invalid.

### R3 (serious): the count of an "updated way" ignores a younger request that replaced that way

The proposal treats every way of an RS hit one or two ahead as updated. It
takes that way's new count from the RS result. A younger request in the
window can overwrite the same way after the RS, and then the RS count is
stale.

Case a (RO one ahead). P=0. w0 = A {1,2,3} (c3). The other ways c2.
1. (R2) RS A by agent 4. w0 goes to c4.
2. (R1) RO A by agent 5. w0 becomes {5} (c1). S5 knows this from the RO
   forwarding.
3. (M) RS X. First choice w0 (c1). w0 is R2's way, so it is updated.
   Second choice w1 (c2). S6 takes w0's count from the newest-update
   register, which holds step 1's c4, and picks w1. By the specification
   the victim is w0 (c1): recall A with mask {5} and due 1.

Case b (allocation one ahead). P=0. w0 = A (c2). The other ways c3.
1. RS A by a new agent. w0 goes to c3.
2. (M1) RS X. First choice w0 (updated). Second choice w1 (c3). In S6 it
   is a tie at 3 and P=0, so M1 takes w0, which is correct. P becomes 1.
3. (M2) RS Y. By the specification, w0 = X (c1), so the victim is w0. For
   M2, w0 is the way of the RS two ahead, so S6 runs again with w0 at A's
   c3 from the newest-update register. It is a tie with w1 at P=1, so M2
   picks w1, which is the wrong victim.

Case c (two RS hits to one way). P=0. w0 = A (c2). The other ways c3.
Steps: RS A by agent 5 (w0 goes to c3), RS A by agent 6 (w0 goes to c4),
then RS X. The correct count for w0 is R1's S7-register count of 4, which
gives victim w1. The newest-update register holds 3, which gives a tie and
w0. The proposal names both sources and gives no priority.

Fix. The updated flag of a way must be cleared when a younger request in
the window (R1, or the miss one ahead) replaces it by RO or allocation.
The count must come from the youngest update of that way.

Tests. Bench: cases a, b and c against the reference model's victims.

### R4 (serious): reloading from the newest-update register is wrong when the victim is R2's way, or when the RS did not write

"When that is an updated way, its sharer field, format and
acknowledgment count are loaded again from the newest-update register at
the next edge."

Case a (victim is u2). P=0. w0 = L0 (c2). The other ways c3.
1. (R2) RS L0 by a new agent. w0 goes to c3.
2. (R1) RS L4 (w4, pair 2) by a new agent.
3. (M) RS X. The final way is w0, a tie at 3 with P=0.
   At t+1 the newest-update register holds step 1. This is already merged
   in S6, so the first load is right. At the edge that ends t+2, the
   register holds step 2's pair (w4, w5). A reload then puts w4's sharers
   and due into L0's recall entry, which gives the wrong mask and the
   wrong acknowledgment count.

Case b (the RS changes nothing). The slice document says S7 "writes the
pair when the update changes it".
1. Any write to another set.
2. (R1) RS A (w0 = {1,2}, c2) by agent 1. Agent 1 is already a sharer, so
   nothing is written.
3. (M) RS X. The victim is w0 (the other ways are c3). The reload reads
   the newest-update register, which still holds step 1's pair of another
   set. The same stale source is used for u2's count when R2 did not write.

Fix. Reload only when the victim is R1's way and R1 wrote at that edge.
Otherwise keep the S6 data. Take u2's count from the S6 merge when R2 did
not write, or carry it registered from R2's S6. If the newest-update
register in fact loads on "may write", the slice document must say so.

Tests. Bench: both cases, checking the invalidation mask and the number of
acknowledgments that retires the recall. Assertion: one edge after the
reload, the recall entry's format, count, sharers and due equal the victim
way as the reference model holds it before the eviction.

### R5 (minor): which pointer value breaks the tie in S6 is not stated

The pointer advances at every eviction, and M's own eviction is decided at
the end of its S5. S6 must use the value that M saw in S5.

Case. P=0. w0 = c3, w1 = c2, w2 to w7 = c3.
1. (R2) RS w0's line by an existing sharer. w0 stays at c3.
2. (R1) RS w1's line by a new agent. w1 goes to c3.
3. (M) RS X. First choice w1 (updated). Second choice w2. In S6 every
   candidate is at 3. With P=0 the victim is w0, which is correct by the
   specification. With the advanced P=1 it is w1, which is wrong.

This case also hits R2 and R4b.

Test. Bench: this sequence. The plan should state that the pointer is
registered from S5.

### R6 (minor, correctness if it is left out): C also compares with the victim being loaded

The slice document says that while an entry is loaded, "the request behind
compares with the victim of S6". C is in S4 during M's S6, and its 32-bit
compares miss M's entry, whose line loads only at the end of S6. So C must
compare with M's victim line. That line now comes from S6 logic, which
puts the S6 choice and a 32-bit tag multiplexer in front of a 32-bit
compare into C's S5 register. The proposal does not mention C.

Case. P=0, every way c2.
1. RS A (w0) by a new agent.
2. RS X. The final way is w1, so L1 is evicted.
3. Any request to another set.
4. RS L1. This must wait on the recall.

Fix. Compare C's line in S4 with the eight tags of M's S6 entries. Select
in C's S5 by M's way in the S7 register.

Test. Bench: the sequence above. The response of step 4 must follow the
retirement.

### R7 (minor): S6 gets deeper than the plan states

The plan lists only "a count update and a sharer-count compare in S6". In
fact:

* The miss's final choice now comes before the 8:1 victim multiplexer,
  the recall entry load, the response-tracker compares (the victim line
  against 12 places and the leaving response) and the hold, then the
  same-cycle invalidation choice and dir_multicast into the invalidation
  register.
* It also comes before the target-pair select, the "update at last edge"
  pair flag for S7, and the choice of the repair pair, which must exclude
  the final pair.
* R1's count in S6 is two chained sharer updates: R2's agent and opcode,
  then its own. This includes the pointer-to-coarse conversion of up to
  six agents and a 16-bit population count. It is not a plain increment.

Suggestion. When the victim is an updated way, a response to that line is
always in flight (R1's leaves in M's S6 cycle, R2's is in the ring), so
the hold is never empty. The same-cycle send can therefore use the
registered first choice alone and be suppressed when the first choice is
updated. Give the S6 depth from synthesis before the change is accepted.

Test. Timing run at SS on the slice after the change. Check the paths from
the S6 register to the invalidation register, the recall entries and the
S5 register.

### R8 (minor): bookkeeping the plan does not state

* The recall entry's line and sharer clock gate is said to open "only"
  at the S6 load. It needs a second enable for the reload, with the entry
  number taken from M's S7 register.
* The only proposed check is the count assertion. Add the assertions of R1
  and R4. allocation_wait should hold the cases R1 to R6, each one also
  with R1 or M as a replayed or retried request.
* The S6 and S7 registers grow by a second one-hot, a count of about 7
  bits and a registered pointer. This fits the roughly 50 spare scan
  places, but the size table should be updated.

### R9 (serious for the requirement, not a fault of the change): allocation still stalls behind a drop

These cases still wait:

* an RS or RO behind a drop of its own line;
* a miss behind a drop of another line.

Case. w3 = L with the single pointer {7}. Drop L by agent 7, then RS X
(absent, set full). The RS waits two cycles, so the requirement "Allocation
stalls only behind a full recall buffer" is still not met.

The plan leaves the decision "to the review of this change", which is not a
decision. One possible route: the drop can compute in its own S5, beside
the tag compare, whether it frees its way (pointer format, count 1, first
pointer equal to its agent). That is exact unless an RS of the same line
is one or two ahead of the drop, and the wait would then be needed only in
that case. Until the plan decides, the README's target table must show the
departure, and allocation_wait must include the drop cases so that it
cannot pass while the departure stands.

Outside this change, the interface document still allows other limits on
"accepts one request per cycle": replay places limit issue to (7-w)/5 for
w > 2, and a stream that writes one bank every cycle is taken at half rate.
These should be recorded as departures or argued as allowed.

## Judged sound

* An RS hit never lowers a count: a pointer add is +1, a conversion goes
  from 4 to at least 8, and a coarse add is +4 or 0. So a first choice
  that is not an updated way is final. The fewest sharers over {second
  choice, updated ways at their new counts}, with the pointer order as the
  tie, equals the choice over all eight ways, because the tie order is a
  fixed total order.
* Whether the miss needs a victim and a recall entry is still decided in
  S5, because an RS never frees a way. The full-buffer hold and "becomes
  full in that cycle" therefore behave as now.
* The new count is computed in the RS's own S6 and registered. M's S6 reads
  only flops, so S7's sharer update is not chained into M's choice.
* The second victim selection runs beside the first from the same merged
  counts, with exclusion flags from the S6 and S7 registers. It adds no
  depth to S5.
* The invalidation cannot leave before the reload. R1's response is to
  the victim line and is counted in the hold in M's S6 cycle. The credit
  loop is at least nine edges. (R4's source problem remains.)
* Keeping the waits behind a drop is correct, because a drop can free a
  way.
* Responses keep acceptance order. Nothing in the change reorders S5 to S7.
