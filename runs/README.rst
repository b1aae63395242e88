Run records
===========

This folder keeps one record for each full-size run that decided something,
including runs that failed, together with the fix that followed. A record is a
folder named ``DATE-short-name`` (for example ``2027-01-15-core-timing``) and is
made by ``make run-record RUN_NAME=short-name`` after ``make pnr-seeds`` and
``make ooc``.

========================== =======================================================
File                       Contents
========================== =======================================================
``README.rst``             what the run was made to decide, its cause and fix, its
                           main figures, a before-and-after table, and what failed
                           or was not checked
``timing_summary.txt``     Fmax per clock against target, hold violations,
                           utilization and clock crossings of every seed
``ooc_summary.txt``        the same figures for each unit placed alone
``utilization.txt``        cells after synthesis, in total and per unit
``units.txt``              cells per unit instance against the estimates
``loop_paths.txt``         worst routed paths of the seal-and-dispatch loop
``placement.png``          placement of the committed seed, one colour per unit
========================== =======================================================

The script fills in everything except the first section of ``README.rst``.
Write there, in a few sentences, why the run was made, what it showed and what
was changed afterwards, and quote the report lines that support it. Keep the
list of failed and unchecked items as the script wrote it, and add to it
anything that the run did not cover.

Reports, logs, netlists and bitstreams stay in ``build/`` and are not copied
here.
