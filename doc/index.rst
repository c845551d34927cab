Jaipur-SFG
==========

Jaipur-SFG is the snoop filter guard beside the DCOH of a confidential CXL
Type 2 accelerator, built in ASAP7 at 1.0625 GHz. Its documents are listed
below.

Contents
--------

- `Specification`__: what the block does, its units and pipeline, memories,
  clocks, floorplan, clock tree, power grid, and the size and timing budget
- `Interface`__: ports, encodings, outcomes, ordering, registers and resets,
  as the testbench checks them
- `Microarchitecture`__: how each unit implements the interface
- `Ring interface design`__: ring framing, registers and the clock crossing
- `Models`__: the reference model and the protocol models
- `Integration notes`__: obligations of the DCOH, power feeds and the
  hand-off views
- `Design review`__: the findings of the architecture reviews, their fixes
  and the tests that cover them

__ specification.html
__ interface.html
__ microarchitecture.html
__ ring.html
__ models.html
__ integration.html
__ design_review.html
