=====================================
Release 1.2: spare cells and record
=====================================

Release 1.2 puts spare cells into release 1.1's layout, so that a later functional fix needs new metal
masks only. The function, the outline and the bench's stimulus stay as they were. The RTL gains the
assertions that the mutant proofs assume and no logic: its synthesized netlist is byte for byte release
1.1's. RTL freeze of release 1.2 is at commit ``dcc8b93``.

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``dcc8b93`` (run ``release-1.2``) gave
SIGNOFF OPEN, with the mutant bar, a limit of the tool in ``signoff/pending``, as the only open item. 28
checks passed, and 18 figures were written to ``runs/signoff.csv``.

Record
======

A metal-only ECO starts from a rebuild of this layout, which must match these two hashes exactly. The first
is the sha256 of the routed DEF, the second the digest of the filled stream's base layers, every layer but
metal and via, written by ``make base-layers-digest`` (``flow/base_layers.py``). The ECO stage reads both
lines below.

::

    def_sha256  653aa7c4e1dbb3f27e29ad3e064c39395177a5b5b3a844dda2948fea83b09ad5
    base_layers 33a5c49ec6cd8300bc00dcf51c783ef0aae8a385f272df137d74603744b164fd

The working tree's flow at ``FLOW_THREADS=8`` built the same DEF before the run, and the run's stream gave
the same digest.
