.. ------------------------------------------------------------------
.. 2026-12-21-patched-copy.rst  patched copy made by two calls at once
.. ------------------------------------------------------------------

==================================================
Run record: patched copy made by two calls at once
==================================================

1 Run
=====

The review of release 1.2 found two faults in the rule that makes the
patched copy of an ECO release (``eco_source`` in ``flow/eco.mk``). Two
make calls on one build folder raced on the copy's stamp, seen once when
``make handoff`` ran beside ``make readme-picture``, and the patch rule had
no permanent damaged target. Both were run in a worktree of 4379de2 with
its own build folder, on ``build/eco_1_2``.

2 Cause
=======

Each call wrote the stamp through the same ``src.inputs.new`` file, and
the copy was removed and remade in place, so a second call could move the
first call's stamp away or delete the tree under it. With the old rules,
two calls of ``make build/eco_1_2/design.json`` started together failed in
10 of 10 trials, nine times with the line below and once in the copy.

.. code-block:: text

   mv: cannot stat 'build/eco_1_2/src.inputs.new': No such file or directory

3 Fix
=====

Each call writes its stamp in a scratch folder of its own and renames it
into place only when the content changed. The copy is made under a lock on
the build folder, in a scratch folder beside it, and renamed into place
whole. The copy it replaces is removed afterwards. ``src.built`` holds the
stamp that the copy was made from, and a call that finds it equal to the
stamp leaves the copy alone, so the second of two calls makes no copy.

``make eco-patch-apply-damaged`` copies the patches of the newest ECO
release, changes one context line of the first hunk of the first patch,
and passes only when the copy stops on that patch and leaves no copy
behind. It joins the checks of ``make signoff``.

4 Result
========

The trials after the fix are listed below. Each compared the copy with a
serial build by ``diff -r`` and ``cmp``, and counted scratch folders left
behind.

.. table:: Calls at once on one build folder

   =====================================  ======  ===========  ================  ==========
   Trial                                  Count   Exit codes   Copy equal to a   Scratch
                                                               serial build      left
   =====================================  ======  ===========  ================  ==========
   two calls, copy removed first          20      all 0        20 of 20          none
   two calls, copy and stamps removed     20      all 0        20 of 20          none
   four calls, two targets, all removed   5       all 0        5 of 5            none
   =====================================  ======  ===========  ================  ==========

A serial build gives the same files with the same content as before, for
releases 1.1 and 1.2, and ``make release-1.2`` still matched all three
released DEFs after the change. The damaged target passed, and it was seen
failing three ways in a changed copy of the rules: with the damage not
planted (``damage not planted``), with a change that still applied (``the
copy was made with a damaged patch``) and with the scratch folder kept
(``the failed copy left ... behind``).

.. code-block:: text

   build/eco_patch_apply_damaged/patches/bench.patch does not apply cleanly
   the copy stopped on the damaged hunk, as it must

5 Not checked
=============

The copy is replaced by two renames, so for a moment between them ``src``
does not exist. That happens only when the inputs changed, because calls
with the same stamp never replace the copy. Other shared targets of the
release folders, such as the synthesis of a copy, were not examined for
races. The lock needs ``flock`` from util-linux.
