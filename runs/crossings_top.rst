Clock crossings of the top
==========================

Sign-off's crossings check was run alone on the top placed at FLOWS = 144
(the flow's stage 9 database), to find which crossings the configuration
must list. It reads the netlist in functional mode with the constraints'
case analysis. The first run found 351 crossings without an entry, and one
that breaks the reset scheme.

=========================================  ============================  ===========
crossing                                   scheme                        entry
=========================================  ============================  ===========
request, acknowledge and status levels     synchronizer (``rrp_sync``)   listed
access and shadow words to the core        held data, qualified          listed
core read data to the AHB side             held data, qualified          listed
``scan_in`` to the slices' scan inputs     other, functional mode only   listed
``rst_n`` to the core                      reset                         fails, open
=========================================  ============================  ===========

The scan inputs appear because the functional constraints leave their setup
to shift mode, so the check takes them as asynchronous. With ``scan_en`` low
the slices take nothing from them.

Reset
-----

``rst_n`` reaches the slices' ``rst_n`` pins and 146 more loads, where the
scheme allows only the two flops of ``rrp_reset_sync``::

  fail reset/rst_n: rst_n reaches u_slice0.rst_n, which is no flip-flop, ... and 146 more

Synthesis builds the bypass ``test_mode ? rst_n_in : release_out`` as an
OA222 with the consensus term ``rst_n_in | release_out``, which keeps the
output free of a pulse while ``test_mode`` changes. Holding ``test_mode`` at 0
cuts the mux's own ``rst_n_in`` arc but not that term, so the raw reset stays
wired to ``core_rst_n``. The same arc made the placed top time ``rst_n`` into
``u_slice3.rst_n`` in functional mode, 26 ps over its bound. Writing the
mux as AND and OR in the RTL, or naming the input as timed, gave the same
cell. An ``INVx1`` and an ``AO22x1`` instantiated in ``rrp_reset_sync`` are kept
as they stand, and test_mode = 0 then cuts the raw reset off.

==================================  ======  ======
items of the crossings check        before  after
==================================  ======  ======
passed                              3 of 5  8 of 9
crossings without an entry          351     0
==================================  ======  ======

The reset item stays open until the wrapper changes. It is not in the list
of open items, which sign-off takes from the bench's list alone. Gray
coding, pulse widths and the stability of the held words are not checked
here, and the shift mode was not searched.
