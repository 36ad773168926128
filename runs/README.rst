Runs
====

One row for each run that decided something. Slack is setup slack at the
slow corner in ps, with ideal clocks before the clock tree. Every figure
rests on the abstract SRAM models and is an estimate. The record of each run
is the file of this folder whose name begins with its number.

===  =======  ===================  ======  =====  =====  =========  ===  ======  =============  ======
Run  Commit   Stage reached        WNS     TNS    Hold   Overflow   DRC  Cells   Area (um2)     Record
===  =======  ===================  ======  =====  =====  =========  ===  ======  =============  ======
001  1b8b0d9  partition synthesis  --      --     --     --         --   13,705  7,574 (cells)  001
001  9584c5e  partition synthesis  --      --     --     --         --   19,917  8,419 (cells)  001
002  e4fa51f  partition placement  +15.8   0      --     0 (trial)  --   15,204  15,178 (die)   002
002  9584c5e  partition placement  +22.9   0      --     --         --   21,553  16,929 (die)   002
003  e4fa51f  top placement        +2.3    0      --     --         --   19,608  76,552 (die)   003
003  9584c5e  top placement        -9.9    -34.2  --     --         --   19,610  84,418 (die)   003
003  9584c5e  flat, placed         -8.0    -11.2  -8.3   --         --   --      --             003
004  9584c5e  RTL simulation       --      --     --     --         --   --      --             004
005  c31f57a  mutants, two levels  --      --     --     --         --   --      --             005
010  1568e9f  partition sign-off   +3.9    0      +9.4   0          0    25,812  16,929 (die)   010
011  475fbac  top sign-off         +80.7   0      +10.3  803 (GR)   0    28,392  84,418 (die)   011
011  475fbac  flat, routed         -1.4    -1.4   -22.6  --         --   --      --             011
012  3af5689  mutants, two levels  --      --     --     --         --   --      --             012
013  f347357  partition views      --      --     --     --         --   --      --             013
014  278038a  top placement, GR    -13.5   -14.5  -0.5   4 (GR)     --   --      84,418 (die)   014
014  35b44c8  top, routed          +25.9   0      +5.8   13 (GR)    0    26,273  84,418 (die)   014
015  6027677  partition sign-off   +3.9    0      +9.4   0          0    25,812  16,929 (die)   015
015  6027677  top sign-off         +173.4  0      +12.0  13 (GR)    0    26,273  84,418 (die)   015
015  6027677  flat, routed         +31.9   0      +3.1   --         --   --      --             015
015  6027677  release runs         +3.9    0      +9.4   13 (GR)    0    --      --             015
013  5bd8e7e  views from layout    --      --     --     --         --   --      --             013
016  209df14  partition sign-off   +3.9    0      +9.4   0          0    25,812  16,929 (die)   016
016  209df14  top sign-off         +153.5  0      +10.7  11 (GR)    0    27,850  84,418 (die)   016
016  209df14  flat, routed         +33.2   0      +2.6   --         --   --      --             016
016  209df14  release runs         +3.9    0      +9.4   11 (GR)    0    --      --             016
017  097011f  partition sign-off   +24.8   0      +10.5  0          0    23,356  16,929 (die)   017
017  097011f  top sign-off         +171.8  0      +8.3   3 (GR)     0    21,563  84,418 (die)   017
017  097011f  flat, routed         +7.6    0      +2.7   --         --   --      --             017
017  097011f  release runs         +24.8   0      +10.5  3 (GR)     0    --      --             017
018  6bf2012  top ECO sign-off     +171.8  0      +8.3   3 (GR)     0    21,563  84,418 (die)   018
018  6bf2012  flat, routed         +7.6    0      +2.9   --         --   --      --             018
018  115d5fd  top ECO sign-off     +171.8  0      +8.3   3 (GR)     0    21,563  84,418 (die)   018
018  115d5fd  flat, routed         +7.6    0      +2.9   --         --   --      --             018
018  115d5fd  release runs         +171.8  0      +8.3   3 (GR)     0    --      --             018
019  8787196  partition placement  +46.8   0      --     --         --   21,614  16,929 (die)   019
019  9b52b41  top placement        +95.3   0      --     --         --   17,409  84,418 (die)   019
020  8787196  partition sign-off   -8.7    -33.6  --     0          0    22,350  16,929 (die)   020
020  8787196  top, routed          +66.6   0      +8.5   22 (GR)    0    20,550  84,418 (die)   020
020  66415b2  partition sign-off   +3.7    0      +2.8   0          0    22,397  16,929 (die)   020
020  66415b2  top sign-off         +77.8   0      +6.9   8 (GR)     0    20,321  84,418 (die)   020
020  66415b2  flat, sign-off way   +43.0   0      +2.8   --         --   --      --             020
020  66415b2  release runs         +3.7    0      +2.8   8 (GR)     0    --      --             020
020  3be43ad  partition sign-off   +3.7    0      +2.8   0          0    22,397  16,929 (die)   020
020  3be43ad  top sign-off         +77.8   0      +6.9   8 (GR)     0    20,321  84,418 (die)   020
020  3be43ad  flat, sign-off way   +43.0   0      +2.8   --         --   --      --             020
020  3be43ad  release runs         +3.7    0      +2.8   8 (GR)     0    --      --             020
020  3be43ad  top trial, routed    +86.6   0      +6.4   2 (GR)     --   --      84,418 (die)   020
021  b873cd6  top rev. B, routed    +62.6   0      +1.6   0 (GR)     0    --      84,418 (die)   021
022  28e244d  top rev. B sign-off  +170.8  0      +6.6   1 (GR)     0    21,709  84,418 (die)   022
022  28e244d  flat, sign-off way   +103.9  0      +6.3   --         --   --      --             022
022  408626d  top rev. B sign-off  +170.8  0      +6.6   1 (GR)     0    21,709  84,418 (die)   022
022  28e244d  release run, rev. B  +170.8  0      +6.6   1 (GR)     0    --      --             022
023  412b59b  partition sign-off   +24.8   0      +10.5  0          0    23,356  16,929 (die)   023
023  412b59b  top sign-off         +171.8  0      +8.3   3 (GR)     0    21,563  84,418 (die)   023
023  412b59b  grade part. signoff  +3.7    0      +2.8   0          0    22,397  16,929 (die)   023
023  412b59b  grade top signoff    +77.8   0      +6.9   8 (GR)     0    20,321  84,418 (die)   023
023  412b59b  top rev. B sign-off  +170.8  0      +6.6   1 (GR)     0    21,709  84,418 (die)   023
===  =======  ===================  ======  =====  =====  =========  ===  ======  =============  ======

The top trial of run 020 ran on a working copy of its commit with changes
to the top's placement and global route scripts that were not committed.

RTL freeze
----------

The RTL of commit 1568e9f is frozen. Runs 010 and 011 on it call for no
change of the RTL: their open items lie in the layout, the grid and the
sign-off configuration. The partition and die outline fixed at RTL freeze
stand in the specification, section Outline: a partition of 130.086 x
130.140 um and a die of 310.176 x 272.160 um. The partition floorplan sets
that core, and the floorplan check holds every level's die to those figures
(run 023). A later RTL change needs a reason from a report, a review or a
failing test.
