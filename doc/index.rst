.. ============================================================================
.. index.rst
.. Document index
.. ============================================================================

=============================
Hayle-GEMM
=============================

Hayle-GEMM is a lookup-dequantization GEMM engine for 2- to 4-bit LLM
weights, built in ASAP7 for a core clock of 1.0667 GHz. Its documents are
the following.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
