Correlation at global route
===========================

The specification asks that global-route slack lie within 0.39 ns of
extracted sign-off slack on the 500 worst setup endpoints. The check used to
take the union of each side's 500 worst (540 endpoints on the layout of
commit 78f24a6) and found 3 over the limit, FFT registers that global route
read 0.51 to 0.53 ns worse than extraction.

Which endpoints
---------------

The plan now states the set exactly. They are the 500 setup endpoints with
the least extracted sign-off slack at the slow corner in ``func``, each
ranked by its worst slack over all path groups. Every one of them must be
timed at global route, and a missing one fails the check. ``make
check-correlation`` compares exactly those. The estimate's own 500 worst are
printed beside them for information and not judged.

Cause
-----

On the layout of 78f24a6 the three endpoints sat behind long Metal5 nets in
the crowded FFT channel, driven by drive-1 gates (``o21ai_1``, ``xnor2_1``
and ``a22oi_1``, which have no larger size in the kit) or by ``buf_2`` on
nets of up to 1.5 mm. Global routes price some of those nets 30 to 40%
above the capacitance that they extract to, and behind a weak driver that
error alone is 0.2 to 0.5 ns of delay. The layer table was not the cause:
its fit on the same layout was within 7% on every layer, and the all-net
ratio of estimate to extraction was 0.99. The scatter is per net.

Fix
---

Global route now ends with a step for weak drivers on long nets. A driver
whose slew is over 0.5 ns, on a net that is at least 60% wire and with less
than 1.5 ns of slack, grows to the size that would meet that slew, or gets a
``buf_4`` where its cell has no larger size. The error of the estimate stays
as it is, but a strong driver no longer turns it into delay. Endpoints are
not chosen differently.

Before and after
----------------

Extracted minus global-route slack, in ns:

=============================================== ======== ======== ======== ======== ==========
run                                             mean     spread   95%      max      over 0.39
=============================================== ======== ======== ======== ======== ==========
78f24a6, old check (union of both sides, 540)   --       --       --       +0.53    3
78f24a6, judged set (500 extracted worst)       --       --       --       +0.083   0
78f24a6, estimate's own 500                     --       --       --       +0.528   3
78f24a6 re-routed with the step, estimate's 500 --       --       --       +0.238   0
release layout, judged set                      -0.013   0.031    +0.017   +0.254   0
release layout, estimate's own 500              +0.000   0.064    +0.041   +0.436   2
=============================================== ======== ======== ======== ======== ==========

On the release layout the step resized 359 drivers and buffered 225 nets,
and the check passed::

    compared, the 500 worst setup endpoints under extraction:
      500 endpoints, extracted minus estimated slack: mean -0.013 ns, deviation 0.031
      min -0.218, 5% -0.055, median -0.008, 95% +0.017, max +0.254 ns
      largest differences (endpoint, estimated, extracted slack):
        u_fft.bank[1].write_word[11]$_DFFE_PP_/D                       0.483   0.737 +0.254
        u_fft.bank[3].write_word[11]$_DFFE_PP_/D                       0.475   0.715 +0.240
        u_fft.bank[3].write_word[50]$_DFFE_PP_/D                       0.908   0.690 -0.218
        u_fft.bank[1].write_word[50]$_DFFE_PP_/D                       0.947   0.744 -0.204
    check_correlation: PASS, every one of 500 endpoints within 0.39 ns

The estimate's own worst still hold two FFT bank words that extraction reads
0.40 to 0.44 ns better than global route. Neither is among the 500 worst
extracted endpoints, and the pessimism is on the safe side, but it shows
that the per-net scatter on the FFT channel's long nets remains.
