Runs
====

One line per run that decided something. Slack is at the slow corner with 5% derates and the setup
uncertainty; hold before the clock tree is with ideal clocks and is not judged. Area is standard-cell area
without fill. Each run's record is the file named in the first column.

================================ ========= ================ ========= ========= ========== ======== ======== ============
Run                              Commit    Stage reached    WNS (ns)  TNS (ns)  Hold (ns)  Overflow DRC      Area (um2)
================================ ========= ================ ========= ========= ========== ======== ======== ============
``001_sizing`` (G = 3)           e780873   synthesis        n/a       n/a       n/a        n/a      n/a      497,580
``001_sizing`` (G = 2)           e780873   synthesis        n/a       n/a       n/a        n/a      n/a      445,595     
``002_first_placement`` (G = 3)  e780873   global route     -0.095    -0.095    -0.686     0        n/a      588,887
================================ ========= ================ ========= ========= ========== ======== ======== ============
