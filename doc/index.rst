Afton-TBU
=========

Afton-TBU is the 4x MSAA tile buffer of a GPU shader core, hardened as one
flat ASAP7 block at 1.1 GHz. It merges shaded quads into a 32 x 32 pixel tile
and writes each finished tile to memory, resolved or as compressed samples.
Its resolve logic and extension memories are on the switched rail VDD_MSAA.

Start with the specification for the design, and use the interface page for
anything that you can see at the ports or in the registers. The protocol models
page gives the Murphi models of the bank pipeline and the control messages. The
integration notes are for placing the block in the GPU top, and the design
review lists the faults found in the plan and in later work, with the tests
that cover them.

.. toctree::
   :maxdepth: 2

   specification
   interface
   models
   integration
   design_review
