Protocol model
==============

The request, credit, return and reorder-buffer protocol is checked in
Murphi with rumur, in ``model/murphi/messages.m``. The model steps the whole
path one clock cycle at a time: the router spends credits and allocates
reorder-buffer pairs in order, lookups travel the request pipeline, banks
queue them and issue reads under the result-room rule, results travel return
stages of two entries per lane with a registered ready that the upstream
stage uses directly, every stage and the merge send the oldest results
first, and the head pair retires in order under egress backpressure. A
setting change waits for the drain and then changes the expected masks of
later beats.

Size
----

The model has three reorder-buffer pairs, a queue depth of two, two lanes
per bus, two slices on the north bus and one on the south bus, and one
dimension. That is the smallest size at which lookups of two beats collide
in one bank, in one return stage and at the merge. It leaves out record
writes, register traffic and BIST, the other three dimensions (they follow
the same rules) and the real queue depth and pair count.

Checks
------

An assertion fails on any message that a state does not expect: a result for
a free pair or an earlier use of a pair, a result for a row that expects
none or already has one, a result from the wrong bank or judged under
another setting, and an overflow of a bank queue, a return stage or a merge
input. Invariants hold one copy of every awaited lookup, credits conserved
per bank, the wrap-aware age compare equal to allocation order, and the
head pair completing within a bounded number of cycles, which stands in for
deadlock freedom.

Running it
----------

``make model`` builds and runs the model (8 threads, 300 s limit) and fails
unless rumur reports no error. It is not part of CI. On this machine it
explored 6,905,940 states in 156 s with no error.

``make model-fault-drain`` sets ``SKIP_DRAIN`` (a setting applied without
the drain) and must report an error, which it does at once.

The other fault switches were tried at this size and do not bite:
``READY_REREGISTERED`` (a ready registered again at the input),
``ROUND_ROBIN`` (round-robin instead of oldest first) and
``UNRESERVED_READ`` (a read issued without a reserved result place) each
ran to completion with no error. At three pairs and one dimension the model
is too small to show them, so the two-entry stage bound and oldest-first
order rest on the bench runs ``backpressure``, ``hot_bank`` and ``latency``
instead. This is a known weakness of the model.
