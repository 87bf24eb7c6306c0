.. ------------------------------------------------------------------
.. 2026-12-23-specification-sentences.rst  CI of two Specification sentences
.. ------------------------------------------------------------------

=====================================================
Run record: CI of two Specification sentences
=====================================================

1 Change
========

2f06b53 changes two sentences of *Jarnsaxa BTB: Specification* and
nothing else. Section 7 names the lookup that the ``enable_edge`` run
asserts, the one that starts after edge *t* + 1, as ``signoff/pending``
states it. Section 13 says that every mask set but release 3.0's takes the
chip's feed pattern, as section 19.6 says. No RTL, testbench, flow,
setting or layout changed, and no make target reads the Specification.
The changed file was parsed with docutils, stopping at warnings, with no
message.

2 CI
====

2f06b53 was cloned into a new folder with ``build/`` a link to an empty
cache folder, and ``.ci/run`` ran there with an empty ``HOME`` and
``TMPDIR=/tmp``. It exited 0 after 53 min 32 s, installs included. Its
last lines:

.. code-block:: text

   ci took 3204 s
   ci: 28 passed, 0 failed

The ``FAIL`` lines in its log (for example ``FAIL ss: 9 macro clock pins,
10 expected``) belong to the damaged runs, which pass only when the check
fails on them.

3 Not run
=========

No layout, sign-off run, proof or draw was run; the Specification is not
an input to any of them. Figures elsewhere in the README keep the runs and
commits they name.
