Top mutation check after the new testbench cases
================================================

Sign-off's mutation check of the top caught 25 of 30 mutants (83.3%, 85% needed) and 17 of 20 in control logic before these cases.
The testbench gained four checks, each seen to fail on the mutant it was written for:

- ``test=review`` combines two lanes of one pixel whose values differ in one bit, for each of the 64 bits, every lane pair and both orders (lane compare of ``u_compare.u_pairs``).
- Every run requires ``req_ready`` to be first sampled high exactly at the eighth edge after the edge that first samples ``rst_n`` high; the interface now states that edge, where it said "at most 8 cycles" (wake-up count of ``u_accept``).
- ``test=mbist`` runs four more memory tests after idle gaps of 0 to 3 cycles, and the reference model requires each to report the length of the first (the MBIST controller's timer).
- ``test=reset`` writes every line of every slice, resets with updates in flight, then sends the same lines again and flushes.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught            (before)
   pass all: 90 % (at least 85), 27 of 30 caught                (after)
   pass control: 90 % (at least 70), 18 of 20 caught            (after)

Three mutants survive, read against the mutated netlist:

- ``rtl/vpk_slice.sv:177`` and ``rtl/vpk_slice_lookup.sv:291`` each keep one set's valid bits at the start of MBIST. MBIST is refused unless the block is flushed, and a flush or a reset leaves every line invalid, so no sequence at the top's ports shows them. The slice's own bench, where ``mbist_mode`` is a port, is where they can be caught.
- ``rtl/vpk_mbist_collar.sv:70`` keeps the fail bit of slice 0's data macro 3 from ever being set. Only a fault injected into that macro shows it, and the bench's two fault runs target slice 3's data macro 2 and slice 6's tag macro.

Of the control survivors, the tag collar's read enable in slice 5 (``vpk_mbist_collar.sv:42``) also needs a fault in that macro, and the reset of ``read_valid`` in slice 6 (``vpk_slice_lookup.sv:207``) has no effect, because the hit stage is held in reset for the whole minimum reset; its proof of equivalence ran out of time.
