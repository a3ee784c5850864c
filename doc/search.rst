Search rules
============

This page defines what the block computes, frame by frame, so that the reference model
in ``model/`` and the RTL give the same word results and status. Where the hardware has
a choice of order, the rule below fixes the outcome, and the RTL must reach it whatever
its pipeline timing. The arithmetic follows the reference article on a low-power
speech recognition platform (section 3.2, Viterbi Accelerator): costs are summed negative log-likelihoods, a path
survives while its cost lies within a beam of the frame's best cost, and the scores of a
frame sit in a per-frame buffer.

Costs
-----

Every cost is a 12-bit unsigned number. The value 4,095 is ``INF`` and means "no path".
Every addition saturates at ``INF``, so ``INF`` plus anything is ``INF``. ``min`` is the
ordinary minimum. Scores are 8 bits and transition costs 8 bits.

Costs in the active lists are relative to a per-frame base. At the start of frame ``t``
every stored cost is renormalized by subtracting ``B(t-1)``, the best cost of frame
``t-1`` in that frame's own base. Stored costs are never below the base, so the
subtraction never wraps. Subtracting a base leaves ``INF`` as ``INF`` wherever it is
done, here and in steps 2 and 8.2 below.

Tables
------

.. list-table:: Lexical tree node (64 bits, nodes 0 to 1,023)
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - tied triphone, index into the model table
   * - 16:9
     - word that ends at this node
   * - 17
     - word end: the node ends the word in 16:9
   * - 18
     - has children; the first child is node ``n+1``
   * - 28:19
     - next sibling, 0 for none
   * - 36:29
     - unigram look-ahead, the least unigram score of any word below or at this node. It
       must hold exactly this minimum, because no child of a node whose own look-ahead
       fails is entered
   * - 46:37
     - sibling after the next sibling, 0 for none
   * - 56:47
     - second child, 0 for none
   * - 57
     - ordered: no later sibling of this node has a smaller look-ahead
   * - 63:58
     - sibling bound: every later sibling of this node has a look-ahead of at least four
       times this value, 63 on a node with no later sibling

Nodes are numbered depth first, so a node's subtree is the range right after it. Node 0
is the root and has no HMM. The tree is at most 24 levels deep below the root. The two
extra links (the sibling after next and the second child) let the expander know each
candidate's successor one read ahead, so that it walks a sibling chain at one node a
cycle. They are redundant with the first three link fields, and the model-table
generator fills them. The ordered flag lets the expander stop a sibling chain at the
first candidate that fails the look-ahead, since no later sibling can pass. It may be
clear on any node, but it must not be set where it does not hold, because the expander
would then skip later siblings that pass. The sibling bound ``b`` stops the chain after a
candidate, whether the candidate passes or not, when ``x + 4b > beam``, so only the read
already issued behind it is lost. A bound of 0 always holds, a larger one must never be
set where it does not hold, and the model-table generator fills the largest that holds:
the least look-ahead of the later siblings divided by four and rounded down (62 when that
least is 250 or 251, 63 when it is 252 to 255).

.. list-table:: Model table entry (32 bits, one a tied triphone)
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - senone of state 0
   * - 19:10
     - senone of state 1
   * - 29:20
     - senone of state 2
   * - 31:30
     - transition class

Each class ``k`` has a self-loop cost ``self[k]`` and a next-state cost ``next[k]``,
loaded as table 4. ``next[k]`` is also the cost of leaving state 2.

.. list-table:: Word index entry (32 bits, one a word)
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - bigram base, the first bucket of this word as predecessor
   * - 15:9
     - bucket mask
   * - 23:16
     - back-off weight
   * - 31:24
     - unigram score

A bigram bucket (64 bits) holds four pairs, pair ``i`` in bits ``16i+15:16i``, each with
the successor word in its bits 7:0 and the bigram score in 15:8. A score of 255 marks an
empty pair.

Active records
--------------

.. list-table:: Active-list record (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - slot
   * - 15:6
     - node
   * - 24:16
     - traceback pointer
   * - 36:25
     - cost of state 0 after this frame's scores
   * - 48:37
     - cost of state 1
   * - 60:49
     - cost of state 2
   * - 62:61
     - transition class of the node's triphone
   * - 63
     - the node has children

A record's key is (slot, node), compared as the 16-bit number ``{slot, node}``. The
records of a frame form one stream in increasing key order, with no key twice. Position
``2i`` of the stream is stored in the lane 0 list and ``2i+1`` in the lane 1 list, each
from address 0 up.

Traceback pointer 511 is the null pointer, so records 0 to 510 can be used.

Slots
-----

A tree-copy slot ``s`` (``SLOTS`` of them, 24 in this design) holds:

* its predecessor word, or the start mark for the copy that opens the utterance;
* that word's bigram base, bucket mask and back-off weight;
* a pending restart (valid, cost, traceback pointer), injected in this frame;
* a next restart (valid, cost, traceback pointer), merged in this frame;
* whether the next stream holds a record of the slot.

A slot is taken when an utterance opens (slot 0) or by a word end (step 7), and is then
in use. A slot becomes free only at a frame end (step 8.3), when it has no pending
restart and no record in the new stream. In the middle of a frame a slot in use stays in
use, even before any record of it has been written to the next stream.

Opening an utterance
--------------------

Lists are emptied, all slots are freed, every traceback record is free, and the status
fields of the utterance are cleared. Slot 0 takes the start mark and a pending restart
of cost 0 and the null pointer. ``B`` of the frame before is taken as 0. The frame
counter starts at 0.

One frame
---------

Let ``beam``, ``lm_scale`` and ``word_penalty`` be the values taken at the start of the
frame, ``B' = B(t-1)``, and ``S(k)`` the score of senone ``k`` in this frame.

**1. Read and renormalize.** Each record of the current stream is read in key order. Each
state cost ``c`` becomes ``c - B'``, and a result above ``beam`` becomes ``INF``. A record
whose three states are all ``INF`` is dropped, and enters no child.

**2. Entries.** An entry is a candidate to start a node's state 0, with an entry cost
``x`` and a traceback pointer ``q``.

* *Restarts.* For each slot with a pending restart (cost ``r``, pointer ``q``), let
  ``x = r - B'``. If ``x <= beam``, every child ``c`` of the root with
  ``x + la(c) <= beam`` gets the entry (slot, ``c``, ``x``, ``q``).
* *Exits.* For each record kept in step 1 whose node has children, let
  ``x = c2 + next[class]`` with the renormalized state-2 cost ``c2`` and the class stored in
  the record. If ``x < INF``, every child ``c`` of the node with ``x + la(c) <= beam`` gets
  the entry (slot, ``c``, ``x``, the record's pointer).

``la(c)`` is the look-ahead field of node ``c``. The look-ahead test is made here, against
the exact beam of the previous frame, so it does not depend on the order of the work.

**3. Scored stream.** Kept records and entries are merged in key order. A record and an
entry on one key become one item, which is the only way two can meet, since each node
has one parent and the root's children are entered only by restarts. Items beyond the
1,024th are dropped, and ``list_overflow`` is set.

**4. Update.** For each item, with its node's triphone, the triphone's senones
``k0, k1, k2`` and class, and ``c0, c1, c2`` its renormalized costs (``INF`` for an entry
alone) and ``x`` its entry cost (``INF`` for a record alone)::

    a0 = min(c0 + self, x)
    a1 = min(c1 + self, c0 + next)
    a2 = min(c2 + self, c1 + next)
    n0 = a0 + S(k0)
    n1 = a1 + S(k1)
    n2 = a2 + S(k2)

The item keeps one traceback pointer. It is the entry's pointer ``q`` when
``x < c0 + self`` and state 0 holds the least of ``n0, n1, n2`` (on equal costs the lower
state counts as least), and the record's own pointer otherwise. This is an approximation
of a per-state traceback, which the reference model makes in exactly the same way.

``B(t)`` is the least ``n`` of all items of the frame, and 0 when no item has a cost below
``INF``.

**5. Word ends.** When the item's node is a word end and ``e = n2 + next[class]`` is below
``INF``, a word end (item's slot, node's word, ``e``, item's pointer) goes to the word-end
unit. Word ends are handled in key order of their items.

**6. Next stream.** Items are written to the next stream in key order. Let ``R`` be the
least ``n`` of the items up to and including this one, ``m`` the item's least ``n``, and
``w`` the number of records written so far in this frame. The item is written when
``m < INF`` and ``m <= R + beam``, and also ``m <= R + (beam >> 1)`` once ``w >= 960``.
It is refused, and ``list_overflow`` is set, when it passes those tests with
``w = 1,024``. The record keeps ``n0, n1, n2``, the class and the has-children bit.
Because ``R >= B(t)``, the test with the full beam never drops a record that step 1 of
the next frame would keep, so it only saves list space and cycles. The tighter test past
960 records does drop such records, which is its purpose.

**7. Word-end merge.** For a word end (source slot ``s``, word ``v``, cost ``e``,
pointer ``p``):

* The language-model score ``g`` is the unigram score of ``v`` when ``s`` holds the start
  mark. Otherwise the bucket ``(base + (v & mask)) mod 512`` of ``s``'s predecessor is
  read, and a pair with word ``v`` and a score below 255 gives ``g`` (the lowest-numbered
  such pair). With no such pair, ``g`` is the back-off weight of the predecessor plus the
  unigram score of ``v``.
* The cost is ``e + ((g * lm_scale) >> 2) + word_penalty``.
* The target is the slot in use whose predecessor is ``v``. If there is none, the
  lowest-numbered free slot is taken, given predecessor ``v`` and the word index entry of
  ``v``. With no free slot, the word end is dropped and ``slots_dropped`` counts it.
* The target's next restart becomes (cost, ``p``) when it is not valid or its cost is
  higher. On an equal cost the earlier word end stays.

**8. Frame end.** After every item and word end of the frame has been handled:

1. Every traceback record that the mark pass (below) did not reach is freed.
2. For each slot in increasing order with a valid next restart (cost ``w``), when
   ``w - B(t) <= beam``, the lowest-numbered free traceback record is written with the
   slot's predecessor word, frame number ``t``, predecessor pointer ``p`` and cost
   ``w - B(t)``, and becomes the slot's pending restart (``w``, record). With no free
   record, the restart is dropped and ``restarts_dropped`` counts it. Otherwise the
   pending restart becomes invalid.
3. Every next restart becomes invalid, and a slot with no pending restart and no record
   in the new stream becomes free.
4. The next stream becomes the current one, and the frame counter advances, saturating at
   4,095.

Traceback records
-----------------

A record holds a word (bits 7:0), a frame number (19:8), a predecessor pointer (28:20)
and a cost (40:29). The roots of frame ``t`` are the pointers of every record written to
the next stream in frame ``t`` and of every pending restart made at its end. The mark
pass follows predecessor pointers from these roots during frame ``t+1`` and marks what it
reaches. It stops on a record already marked and on the null pointer, so it reads each
record at most once. Its result is applied at the end of frame ``t+1``, step 8.1. Records
written at the end of frame ``t+1`` are roots of the next pass. Every record that a path
of frame ``t+1`` can still reach is a descendant of a root of frame ``t``, so no live
record is freed. The frame's end waits for the pass to finish.

Closing an utterance
--------------------

After the frame end of a frame with ``am_tuser[1]``, the slot with the lowest pending
restart cost is chosen (the lowest-numbered on equal costs). When no slot has a pending
restart, a single result word with bit 22 is sent. Otherwise its record chain is walked
from the pending pointer toward older records. The walk stops at the null pointer, and
is cut short, with bit 21 on the last result word, when a record's frame number is not
below the one before. That record is not sent. Because the frame numbers fall strictly
along a walk, it reads at most 511 records and needs no step limit. The words are then sent in time order, oldest
first. The next utterance opens only after the last word has been accepted.

Status that the model gives
---------------------------

The reference model gives, for each utterance, the result words and the status fields
``list_overflow``, ``slots_dropped``, ``restarts_dropped`` and ``frame_count``. Cycle
counts are the RTL's alone.
