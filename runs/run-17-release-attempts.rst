Run 17: two release attempts stopped by the host's memory
=========================================================

``make release`` ran twice on clean clones before run 18, and neither finished. Both shared the 47 GB host with the
extra DRC run of run 16 (8 jobs, up to 8.5 GB) and with the 1.3 work in the working build.

============  =======  ===============  ==========================================================================
Start         Commit   Stopped          What happened
============  =======  ===============  ==========================================================================
20:30         079377a  20:53, by hand   The kernel's out-of-memory killer stopped the 1.1 sign-off run (7.7 GB).
                                        The run could no longer pass, so the rest was stopped.
21:17         67d2310  22:35, failed    The out-of-memory killer stopped the 1.2 sign-off run (8.7 GB) at 21:53.
                                        1.0 and 1.1 gave SIGNOFF PASS (30 and 31 passed), and make stopped after
                                        them.
============  =======  ===============  ==========================================================================

The second attempt's 1.2 filled GDS had the SHA-256 of run 16's (73857d0a...), on which the density run and the extra
rules ran. A sign-off run of this design takes 7 to 9 GB, and ``make release`` runs three of them side by side, so
run 18 shared the host only with the 1.3 sign-off run of run 19, which was started with the highest out-of-memory
score so that the kernel would stop it first.
