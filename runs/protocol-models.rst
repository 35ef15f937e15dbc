Protocol models
===============

The two Murphi models of the Sausalito-EMI specification, section Protocol models, were run
with rumur 2025.02.02 (Debian package rumur 2025.02.02-1) on the models of commit a485446, on
2026-12-22. The specification quoted their state counts and times without a run behind them,
and no record of a run had been kept. The runner was called from the checkout as
``protocol/run_models.sh`` with ``BUILD_DIR`` set to a scratch folder, four threads and the
300 s limit per model. The generated C was compiled with ``cc -O2 -mcx16`` (GCC 12.4.0).

Runner
------

Before this run the runner passed a model whose checker printed no state count, left a failed
compile or a missing model file to the messages of the tools, and relied on the checker
ending when the time limit sent it SIGTERM. It now stops with exit 2 and a plain line when
rumur, the C compiler or ``timeout`` is missing, when a model file is missing, when rumur
writes no checker and when the checker does not compile. A model fails with exit 1 when its
checker ends with an error, does not print ``No error found``, prints no state count, or runs
past the limit (the checker is killed 10 s after the limit if it is still running). The model
files can be given as arguments, and both are run by default.

Results
-------

::

   link: passed, 2294296 states, 16262630 rules fired in 47s. (47 s wall)
   telemetry: passed, 6182208 states, 121241088 rules fired in 67s. (68 s wall)

The runner exited 0. The whole run, with generation and compiles, took 119 s.

=========  =========  ============  =============  ==========  ============================
Model      States     Rules fired   Checker time   Wall time   Figure in the specification
                                                               before this run
=========  =========  ============  =============  ==========  ============================
link       2,294,296  16,262,630    47 s           47 s        2.3 million in about 70 s
telemetry  6,182,208  121,241,088   67 s           68 s        6.2 million in about 100 s
=========  =========  ============  =============  ==========  ============================

The state counts agree with the specification. The times are shorter, and the specification
now quotes this run. Both models passed the checker's invariants and assertions, and its
deadlock check, which rumur leaves at its default (a state from which every enabled rule leads
back to the same state is an error).

Bad input
---------

A copy of the telemetry model in a scratch folder had the bypass of the word written at the
same edge taken away, so that an update always takes the macro's read data::

   -      if bypass_hit then
   +      if false then

The same runner, given that copy, printed::

   telemetry: FAILED (exit 1) after 0 s, see /tmp/models/bad/build/telemetry.log
   The following is the error trace for the error:
      Assertion failed: /tmp/models/bad/telemetry.m:137.7-97: operation read a word that misses an earlier write

and exited 1, after 1,972 states. ``tests/cases/model_no_bypass.sh`` writes the same copy and
runs it again in the same way. The setup faults were each tried once, with these lines and
exit 2:

======================================  ==================================================
Input                                   Line printed
======================================  ==================================================
no rumur on the path                    ``rumur not found (Debian package rumur)``
``CC`` naming no compiler               ``C compiler no-such-cc not found``
model file that does not exist          ``missing: model file .../missing.m not found``
model with a syntax error               ``syntax: rumur generated no checker``
compiler that fails                     ``telemetry: generated checker did not compile``
======================================  ==================================================

With ``MODEL_TIME_LIMIT=5`` the link model printed ``link: FAILED, not finished within 5 s``
and the runner exited 1.

What the models leave out
-------------------------

The sizes and the parts left out are those given in the Sausalito-EMI specification, section
Protocol models. The link model has a FIFO of two entries and one tag with two generations of
packets, and leaves out the drop counter, ordering between tags, a full FIFO of live entries
and any bound on synchronizer delay. Its recovery after a reset is checked by a fixed schedule,
not by a liveness proof. The telemetry model has two words, one-bit watermarks, a count modulo
3, a blocked window of 3 cycles and 3 edges to the macro read, and leaves out the sweep, the
register port's clock crossing and the skid.

Not checked
-----------

The runner was first called directly as above. ``make model`` was run afterwards on commit
c1a9913, with the runner unchanged, and printed the same state counts in 46 s and 67 s
(``link: passed, 2294296 states, 16262630 rules fired in 46s.``), 1 min 59 s in all. The times
carry the load of a shared machine. The testbench runs that came from the
models' counterexamples were not run again. The models follow the RTL by reading, and no run
ties a model to the RTL. No project file installs rumur, and it was installed with apt-get for
this run.
