Run 17: three release attempts that did not finish
==================================================

``make release`` ran three times on clean clones, and none finished. The first two shared the 47 GB host with the
extra DRC run of run 16 (8 jobs, up to 8.5 GB) and with the 1.3 work in the working build.

============  =======  ===============  ==========================================================================
Start         Commit   Stopped          What happened
============  =======  ===============  ==========================================================================
20:30         079377a  20:53, by hand   The kernel's out-of-memory killer stopped the 1.1 sign-off run (7.7 GB).
                                        The run could no longer pass, so the rest was stopped.
21:17         67d2310  22:35, failed    The out-of-memory killer stopped the 1.2 sign-off run (8.7 GB) at 21:53.
                                        1.0 and 1.1 gave SIGNOFF PASS (30 and 31 passed), and make stopped after
                                        them.
23:10         73e74fc  23:48, by hand   Stopped with its three sign-off runs under way. A release of three layouts
                                        takes about three hours here, which would have ended after this working
                                        session.
============  =======  ===============  ==========================================================================

The second attempt's 1.2 filled GDS had the SHA-256 of run 16's (73857d0a...), on which the density run and the extra
rules ran. A sign-off run of this design takes 7 to 9 GB in its own process and up to 5 GB more in each tool that it
runs, and ``make release`` runs three of them side by side. The third attempt therefore shared the host only with
the 1.3 sign-off run of run 19, which was started with the highest out-of-memory score, and the kernel stopped that
run at 23:44 rather than a release run.
