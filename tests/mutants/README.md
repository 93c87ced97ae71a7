# Mutant equivalence proofs

The sign-off mutants check plants one mutant at a time in the RTL and runs the testbench. A
mutant that no run catches is answered by a better test, or by a proof that it changes no output
of its module under the specification's inputs. This folder holds those proofs.

## Forward flag without a reset

The mutant that keeps `forward[c]` of `round_sequencer` out of the core reset lets the flag take
`forward_next[c]` at the first edge of a reset. At that edge the flag can be set by a matrix pass
that the reset cuts, and it is cleared again at the second edge, because the pass registers are
then empty. While it is set, the context's phase, the lane eligibility and the issue registers are
held in reset, so the only effect is a new value in the context's pending mask. That mask is
overwritten by the next forwarded round before it is read. The core reset lasts at least eight
cycles at `core_reset_n` (BAGPIPE-SMU interface, section Minimum lengths), so the mutant changes
no output.

`forward_reset_miter.sv` puts the RTL module and the mutant side by side on the same inputs and
asserts that every output is equal in every cycle. Both start from all zeros, as in the mutants
check, and every reset is held for at least two edges. The mutant keeps the flag of any subset of
the four contexts, which an extra input picks afresh in every cycle. The proof runs on abc pdr,
with z3 for the traces. Two runs must fail, so that you can see that the miter catches a real
difference: the same mutant under one-cycle resets, which the specification rules out, and a
mutant whose reset sets the flag.

Run it from the project's root (about four minutes on one core):

    tests/mutants/run.sh --build build/mutants

It prints each proof with its verdict and ends with `mutants: 3 passed, 0 failed` when every
verdict is the expected one.

## Leaf held after a push

The mutant that lets `running_held` of `context_sequencer` rise again when nothing else happens
makes a context that has pushed its running node and waits to start its leaf drop its request in
every other cycle. This is seen at the ports, so it is answered by a test. The backpressure run
of the testbench fills the egress buffer, holds the leaf of context 0 after its push, and
releases the stream in two trials one cycle apart. Every result after the release must leave in
the same cycle counted from the release (BAGPIPE-SMU specification, section Ingress and egress).
