===============
Rowan-DM runs
===============

Every layout and sign-off run that decided something is listed in the
following tables, with a record of its own where it changed the design or the
flow. Slack is at SS, 0.63 V, 100 C with 5% OCV and 33 ps setup uncertainty.
Hold is the worst of SS, FF and shift mode. Figures of the flow come from its
own reports, and figures of sign-off from the report of that run.
runs/signoff.csv holds the figures that sign-off recorded.

1 Layout and sign-off runs
==========================

The table lists the runs in order, with the commit that each was made on.

=====  ==========  ===============  ========  ========  =======  ========  ========  ======  =========  =====================
Run    Level       Stage            Commit    WNS ps    TNS ps   Hold ps   Overflow  DRC     Core um2   Record
=====  ==========  ===============  ========  ========  =======  ========  ========  ======  =========  =====================
R01    dm_cluster  placement        8ec459a   +23.9     0        .         0         .       7,850      r01_trial_placement
R01    dm_hub      placement        8ec459a   +134.7    0        .         0         .       7,881      r01_trial_placement
R01    rowan_dm    placement        8ec459a   +153.4    0        .         0         .       25,020     r01_trial_placement
R02    dm_cluster  final            fad8322   +15.5     0        +9.7      0         0       7,850      r02_first_routes
R02    dm_hub      final            fad8322   +140.3    0        +10.7     0         0       7,881      r02_first_routes
R02    rowan_dm    final            fad8322   +146.1    0        +3.6      0         0       25,020     r02_first_routes
R03    dm_cluster  sign-off         08c34fe   +24.1     0        +10.4     .         0       7,850      r03_first_signoff
R04    dm_hub      sign-off         08c34fe   +124.8    0        +11.6     .         0       7,881      r03_first_signoff
R06    dm_cluster  sign-off         8aeb06e   +13.5     0        +12.0     .         0       7,850      r06_signoff_round
R07    dm_hub      power, ir        1046678   +142.7    0        +9.7      .         .       7,881      r06_signoff_round
R08    rowan_dm    sign-off         fd7724d   +152.4    0        +4.0      .         0       25,020     r06_signoff_round
R09    dm_hub      sign-off         f68999c   +142.7    0        +9.7      .         0       7,881      r06_signoff_round
R10    rowan_dm    lvs, slack       f68999c   +161.9    0        +4.4      .         .       25,020     r06_signoff_round
R11    dm_cluster  power, ir        trial     +31.6     0        +13.1     .         .       7,850      r11_cluster_closure
R12    dm_cluster  power, ir        trial     .         .        .         .         .       7,827      r11_cluster_closure
R13    dm_cluster  power, ir        8c3e89a   .         .        .         .         .       7,827      r11_cluster_closure
R14    dm_cluster  sign-off         8c3e89a   +35.7     0        +13.5     .         0       7,827      r11_cluster_closure
R15    rowan_dm    final            trial     +183.9    0        +7.6      0         1       .          r11_cluster_closure
R16    dm_cluster  sign-off         0f315d1   +25.1     0        +10.8     .         0       7,827      r11_cluster_closure
R17    dm_hub      sign-off         0f315d1   +117.1    0        +10.4     .         0       7,881      r11_cluster_closure
R18    rowan_dm    sign-off         0f315d1   +224.2    0        +4.7      .         10      78,617     r11_cluster_closure
E1     dm_cluster  ECO, final       48d5a0b   +23.7     0        +10.5     0         0       7,827      e1_revision_b
R19    dm_cluster  sign-off         68b257b   +30.5     0        +11.0     .         0       7,827      r19_clean_signoff
R20    dm_hub      sign-off         68b257b   +125.5    0        +8.4      .         0       7,881      r19_clean_signoff
R21    rowan_dm    sign-off         68b257b   +142.4    0        +12.3     .         0       78,617     r19_clean_signoff
R22    dm_cluster  sign-off, B      68b257b   +30.5     0        +10.7     .         0       7,827      r19_clean_signoff
R23    rowan_dm    sign-off, B      68b257b   +142.4    0        +12.3     .         0       78,617     r19_clean_signoff
R24    dm_cluster  sign-off         575695b   +30.5     0        +11.0     .         0       7,827      r24_clean_signoff
R25    dm_hub      sign-off         575695b   +125.5    0        +8.4      .         0       7,881      r24_clean_signoff
R26    rowan_dm    sign-off         575695b   +142.4    0        +12.3     .         0       78,617     r24_clean_signoff
R27    dm_cluster  sign-off, B      575695b   +30.5     0        +10.7     .         0       7,827      r24_clean_signoff
R28    dm_cluster  sign-off, B      4d05066   +30.5     0        +10.7     .         0       7,827      r24_clean_signoff
R29    rowan_dm    sign-off, B      4d05066   +142.4    0        +12.3     .         0       78,617     r24_clean_signoff
D1     all three   drc, seeds       07ba5b7   .         .        .         .         0       .          r24_clean_signoff
R30    dm_cluster  release          33e474f   +30.5     0        +11.0     .         0       7,827      r30_release
R31    dm_cluster  release, B       33e474f   +30.5     0        +10.7     .         0       7,827      r30_release
R32    dm_hub      sign-off         cc859e8   +125.5    0        +8.4      .         0       7,881      r30_release
R33    dm_cluster  release          51aec3a   +30.5     0        +11.0     .         0       7,827      r30_release
R34    dm_hub      release          51aec3a   +125.5    0        +8.4      .         0       7,881      r30_release
R35    rowan_dm    release          51aec3a   +142.4    0        +12.3     .         0       78,617     r30_release
R36    dm_cluster  release, B       51aec3a   +30.5     0        +10.7     .         0       7,827      r30_release
R37    rowan_dm    release, B       51aec3a   +142.4    0        +12.3     .         0       78,617     r30_release
D2     all three   drc, seeds       51aec3a   .         .        .         .         0       .          r30_release
R38    dm_cluster  1 GHz, route     6cc2ec6   +23.1     0        +12.8     0         0       7,827      r38_grade_trial
R39    dm_cluster  1 GHz, sign-off  6cc2ec6   +28.6     0        +12.7     .         0       7,827      r39_grade_signoff
R40    dm_hub      1 GHz, sign-off  6cc2ec6   +89.0     0        +10.8     .         0       7,881      r39_grade_signoff
R42    dm_cluster  1 GHz, sign-off  49f6fe2   +28.6     0        +12.7     .         0       7,827      r39_grade_signoff
R43    dm_hub      1 GHz, sign-off  8a1ad31   +89.0     0        +10.8     .         0       7,881      r39_grade_signoff
R44    rowan_dm    1 GHz, sign-off  8a1ad31   +51.8     0        +10.0     .         0       78,617     r39_grade_signoff
R45    dm_cluster  1 GHz, B         8a1ad31   +20.1     0        +12.2     .         0       7,827      r39_grade_signoff
R46    rowan_dm    1 GHz, B         ba9359c   +51.8     0        +10.0     .         0       78,617     r39_grade_signoff
D3     partitions  1 GHz, drc, 2    b7cb258   .         .        .         .         0       .          r47_release_1_1
R47    dm_cluster  1 GHz, release   7d206b4   +28.6     0        +12.7     .         0       7,827      r47_release_1_1
R48    dm_hub      1 GHz, release   7d206b4   +89.0     0        +10.8     .         0       7,881      r47_release_1_1
R49    rowan_dm    1 GHz, release   7d206b4   +51.8     0        +10.0     .         0       78,617     r47_release_1_1
R50    dm_cluster  1 GHz, rel., B   7d206b4   +20.1     0        +12.2     .         0       7,827      r47_release_1_1
R51    rowan_dm    1 GHz, rel., B   7d206b4   +51.8     0        +10.0     .         0       78,617     r47_release_1_1
R52    dm_cluster  1 GHz, release   2826ea4   +28.6     0        +12.7     .         0       7,827      r52_release_1_1_1
R53    dm_hub      1 GHz, release   2826ea4   +89.0     0        +10.8     .         0       7,881      r52_release_1_1_1
R54    rowan_dm    1 GHz, release   2826ea4   +51.8     0        +10.0     .         0       78,617     r52_release_1_1_1
R55    dm_cluster  1 GHz, rel., B   2826ea4   +20.1     0        +12.2     .         0       7,827      r52_release_1_1_1
R56    rowan_dm    1 GHz, rel., B   2826ea4   +51.8     0        +10.0     .         0       78,617     r52_release_1_1_1
R57    dm_cluster  release          2826ea4   +30.5     0        +11.0     .         0       7,827      r52_release_1_1_1
R58    dm_hub      release          2826ea4   +125.5    0        +8.4      .         0       7,881      r52_release_1_1_1
R59    rowan_dm    release          2826ea4   +142.4    0        +12.3     .         0       78,617     r52_release_1_1_1
R60    dm_cluster  release, B       2826ea4   +30.5     0        +10.7     .         0       7,827      r52_release_1_1_1
R61    rowan_dm    release, B       2826ea4   +142.4    0        +12.3     .         0       78,617     r52_release_1_1_1
E2     dm_hub      trial ECO        ef19372   -8.1      .        +27.8     .         0       7,881      r62_spare_base
R62    dm_cluster  sign-off         ab0a35f   +35.5     0        +10.3     .         0       7,827      r62_spare_base
R63    dm_cluster  sign-off, B      ab0a35f   +35.4     0        +10.2     .         0       7,827      r62_spare_base
R64    dm_cluster  1 GHz            ab0a35f   +28.9     0        +11.2     .         0       7,827      r62_spare_base
R65    dm_cluster  1 GHz, B         ab0a35f   +10.2     0        +11.1     .         0       7,827      r62_spare_base
R66    dm_hub      sign-off         ab0a35f   +134.7    0        +7.5      .         0       7,881      r62_spare_base
R67    dm_hub      1 GHz            ab0a35f   +81.9     0        +11.1     .         0       7,881      r62_spare_base
R68    dm_hub      sign-off, A1     ab0a35f   +51.4     0        +7.7      .         0       7,881      r62_spare_base
R69    dm_hub      1 GHz, A1        ab0a35f   +7.8      0        +11.2     .         0       7,881      r62_spare_base
R70    rowan_dm    sign-off         ab0a35f   +133.8    0        +8.5      .         0       78,617     r62_spare_base
R71    rowan_dm    1 GHz            ab0a35f   +79.9     0        +12.2     .         0       78,617     r62_spare_base
R72    dm_cluster  sign-off         ab0a35f   +35.5     0        +10.3     .         0       7,827      r62_spare_base
R73    rowan_dm    sign-off         ab0a35f   +133.8    0        +8.5      .         0       78,617     r62_spare_base
R74    rowan_dm    sign-off, A1     ab0a35f   +133.8    0        +8.5      .         0       78,617     r62_spare_base
R75    rowan_dm    1 GHz, A1        ab0a35f   +79.9     0        +12.2     .         0       78,617     r62_spare_base
R76    rowan_dm    sign-off, B      ab0a35f   +133.8    0        +8.5      .         0       78,617     r62_spare_base
R77    rowan_dm    1 GHz, B         ab0a35f   +79.9     0        +12.2     .         0       78,617     r62_spare_base
R78    rowan_dm    sign-off, B1     ab0a35f   +133.8    0        +8.5      .         0       78,617     r62_spare_base
R79    rowan_dm    1 GHz, B1        ab0a35f   +79.9     0        +12.2     .         0       78,617     r62_spare_base
R80    dm_hub      1 GHz, A1        9ad1129   +17.6     0        +11.1     .         0       7,881      r62_spare_base
R81    rowan_dm    1 GHz, A1        9ad1129   +79.9     0        +12.2     .         0       78,617     r62_spare_base
R82    rowan_dm    1 GHz, B1        9ad1129   +79.9     0        +12.2     .         0       78,617     r62_spare_base
R83    dm_hub      sign-off, A1     9ad1129   +69.5     0        +7.7      .         0       7,881      r62_spare_base
R84    dm_cluster  1 GHz, release   2f240ce   +28.9     0        +11.2     .         0       7,827      r84_release_1_2
R85    dm_hub      1 GHz, release   2f240ce   +81.9     0        +11.1     .         0       7,881      r84_release_1_2
R86    rowan_dm    1 GHz, release   2f240ce   +80.0     0        +13.9     .         0       78,617     r84_release_1_2
R87    dm_cluster  1 GHz, rel., B   2f240ce   +10.2     0        +11.1     .         0       7,827      r84_release_1_2
R88    rowan_dm    1 GHz, rel., B   2f240ce   +80.0     0        +13.9     .         0       78,617     r84_release_1_2
R89    dm_hub      1 GHz, rel., A1  2f240ce   +17.6     0        +11.1     .         0       7,881      r84_release_1_2
R90    rowan_dm    1 GHz, rel., A1  2f240ce   +80.0     0        +13.9     .         0       78,617     r84_release_1_2
R91    rowan_dm    1 GHz, rel., B1  2f240ce   +80.0     0        +13.9     .         0       78,617     r84_release_1_2
R92    dm_cluster  release          2f240ce   +35.5     0        +10.3     .         0       7,827      r84_release_1_2
R93    dm_hub      release          2f240ce   +134.7    0        +7.5      .         0       7,881      r84_release_1_2
R94    rowan_dm    release          2f240ce   +111.3    0        +14.0     .         0       78,617     r84_release_1_2
R95    dm_cluster  release, B       2f240ce   +35.4     0        +10.2     .         0       7,827      r84_release_1_2
R96    dm_cluster  sign-off         ee9de68   +35.5     0        +10.3     .         0       7,827      r96_top_records
R97    dm_hub      sign-off         ee9de68   +134.7    0        +7.5      .         0       7,881      r96_top_records
R98    rowan_dm    record           ee9de68   +111.3    0        +14.0     .         0       78,617     r96_top_records
R99    dm_cluster  sign-off, B      ee9de68   +35.4     0        +10.2     .         0       7,827      r96_top_records
R100   rowan_dm    record, B        ee9de68   +111.3    0        +14.0     .         0       78,617     r96_top_records
R101   dm_hub      sign-off, A1     ee9de68   +69.5     0        +7.7      .         0       7,881      r96_top_records
R102   rowan_dm    record, A1       ee9de68   +111.3    0        +14.0     .         0       78,617     r96_top_records
R103   rowan_dm    record, B1       ee9de68   +111.3    0        +14.0     .         0       78,617     r96_top_records
R104   dm_cluster  record           abe94bb   +33.5     0        +13.6     .         0       7,895      r104_read_word
R105   dm_hub      record           abe94bb   +134.7    0        +7.5      .         0       7,881      r104_read_word
R106   dm_cluster  record           64adfa2   +7.3      0        +10.9     .         0       7,827      r104_read_word
R107   dm_hub      record           64adfa2   +134.7    0        +7.5      .         0       7,881      r104_read_word
R108   rowan_dm    record, no DRC   64adfa2   +201.6    0        +11.3     .         .       78,617     r104_read_word
R109   dm_cluster  record, B        64adfa2   +5.2      0        +10.9     .         0       7,827      r104_read_word
R110   rowan_dm    rec., B, no DRC  64adfa2   +201.6    0        +11.3     .         .       78,617     r104_read_word
R111   dm_hub      record, A1       64adfa2   +69.5     0        +7.7      .         0       7,881      r104_read_word
R112   rowan_dm    rec. A1, no DRC  64adfa2   +201.6    0        +11.3     .         .       78,617     r104_read_word
R113   rowan_dm    rec. B1, no DRC  64adfa2   +201.6    0        +11.3     .         .       78,617     r104_read_word
R114   dm_cluster  1 GHz, record    64adfa2   +25.9     0        +8.8      .         0       7,827      r104_read_word
R115   dm_hub      1 GHz, record    64adfa2   +81.9     0        +11.1     .         0       7,881      r104_read_word
R116   rowan_dm    1 GHz, no DRC    64adfa2   +52.0     0        +12.0     .         .       78,617     r104_read_word
R117   dm_cluster  1 GHz, rec., B   64adfa2   -0.4      -0.4     +8.9      .         0       7,827      r104_read_word
R118   dm_cluster  1 GHz, rec., B   06f8fcf   +24.4     0        +9.0      .         0       7,827      r104_read_word
R119   rowan_dm    1 GHz B, no DRC  06f8fcf   +52.0     0        +12.0     .         .       78,617     r104_read_word
R120   dm_hub      1 GHz, rec., A1  06f8fcf   +17.6     0        +11.1     .         0       7,881      r104_read_word
R121   rowan_dm    1 GHz A1 no DRC  06f8fcf   +52.0     0        +12.0     .         .       78,617     r104_read_word
R122   rowan_dm    1 GHz B1 no DRC  06f8fcf   +52.0     0        +12.0     .         .       78,617     r104_read_word
R123   dm_cluster  record, B        06f8fcf   +7.2      0        +10.9     .         0       7,827      r104_read_word
R124   rowan_dm    rec., B, no DRC  06f8fcf   +201.6    0        +11.3     .         .       78,617     r104_read_word
R125   rowan_dm    rec. B1, no DRC  06f8fcf   +201.6    0        +11.3     .         .       78,617     r104_read_word
D4     tops        eight, drc       06f8fcf   .         .        .         .         0       78,617     r104_read_word
R126   dm_cluster  1 GHz, release   8c02250   +25.9     0        +8.8      .         0       7,827      r126_release_1_2
R127   dm_hub      1 GHz, release   8c02250   +81.9     0        +11.1     .         0       7,881      r126_release_1_2
R128   rowan_dm    1 GHz, release   8c02250   +52.0     0        +12.0     .         0       78,617     r126_release_1_2
R129   dm_cluster  1 GHz, rel., B   8c02250   +24.4     0        +9.0      .         0       7,827      r126_release_1_2
R130   rowan_dm    1 GHz, rel., B   8c02250   +52.0     0        +12.0     .         0       78,617     r126_release_1_2
R131   dm_hub      1 GHz, rel., A1  8c02250   +17.6     0        +11.1     .         0       7,881      r126_release_1_2
R132   rowan_dm    1 GHz, rel., A1  8c02250   +52.0     0        +12.0     .         0       78,617     r126_release_1_2
R133   rowan_dm    1 GHz, rel., B1  8c02250   +52.0     0        +12.0     .         0       78,617     r126_release_1_2
R134   dm_cluster  release          8c02250   +7.3      0        +10.9     .         0       7,827      r126_release_1_2
R135   dm_hub      release          8c02250   +134.7    0        +7.5      .         0       7,881      r126_release_1_2
R136   rowan_dm    release          8c02250   +201.6    0        +11.3     .         0       78,617     r126_release_1_2
R137   dm_cluster  release, B       8c02250   +7.2      0        +10.9     .         0       7,827      r126_release_1_2
R138   rowan_dm    release, B       8c02250   +201.6    0        +11.3     .         0       78,617     r126_release_1_2
R139   dm_hub      release, A1      8c02250   +69.5     0        +7.7      .         0       7,881      r126_release_1_2
R140   rowan_dm    release, A1      8c02250   +201.6    0        +11.3     .         0       78,617     r126_release_1_2
R141   rowan_dm    release, B1      8c02250   +201.6    0        +11.3     .         0       78,617     r126_release_1_2
=====  ==========  ===============  ========  ========  =======  ========  ========  ======  =========  =====================

DRC is the count of judged markers of the kit's deck (sign-off) or of the
router's checker (flow). A dot marks a figure that the run does not give.
E2 gives the 1 GHz trial that froze the spare base (T10, the flow's SS and
FF timing). R62 failed only its record, R70 only the levels check, and R75
and R79 the hub view's minimum period at 1 GHz, which the metal ECO of
commit 9ad1129 (T15) closed in R80 to R82. R94 failed only its record
(section 2 of record r84_release_1_2), and R98, R100, R102 and R103 wrote
the four 900 MHz tops' figures again, at the normal bars (record
r96_top_records). R104 and R105 ran on the first repair of the payload
buffer, whose cluster failed its die area goal (8,284 um2 against 8,215), and
were not recorded. R106 to R125 lay out both grades on the repaired RTL and
write every configuration's figures again, the tops without DRC, which D4
ran on all eight tops on its own (record r104_read_word). R117 missed setup by 0.4 ps in the revision-B cluster at
1 GHz, which the ECO's wider inverters of 06f8fcf closed in R118, and R118
to R125 repeat the runs that depend on revision B. R126 to R141 are the
release 1.2 pass, from an empty build at commit 8c02250 with every check
and at the release bars (record r126_release_1_2).

2 Testbench runs
================

The bench runs through the sign-off command's function checks. The table
gives the runs that changed its figures.

=====  ========  ======================  ==========  =============  ==========  ===========
Run    Commit    Level of the draw       Runs        Coverage       Mutants     Control
=====  ========  ======================  ==========  =============  ==========  ===========
B1     08c34fe   rowan_dm                9 pass      99.8%, 99.7%   26 of 30    15 of 20
B2     5a7c6bc   rowan_dm                11 pass     99.8%, 99.7%   30 of 30    18 of 20
B3     f68999c   rowan_dm                12 pass     99.8%, 99.7%   30 of 30    18 of 20
B3     f68999c   dm_cluster              12 pass     .              26 of 30    20 of 20
B3     f68999c   dm_hub                  12 pass     .              24 of 30    19 of 20
B4     33067f6   dm_hub, with its bench  12 and 7    100%, 100%     28 of 30    19 of 20
B5     ae7ed51   dm_cluster, revision B  12 pass     .              26 of 30    20 of 20
B6     0db0211   dm_hub, its own bench   8 pass      100%, 100%     28 of 30    19 of 20
R41    8805f80   late run, later holds   2 pass      .              .           .
B7     7e66649   every bench at four     128 pass    .              .           .
                 periods, new late run
B8     7e66649   dm_cluster_1ghz         12 pass     100%, 100%     26 of 30    20 of 20
B8     7e66649   rowan_dm_1ghz           12 pass     99.8%, 99.7%   30 of 30    18 of 20
B9     ab0a35f   A1 and B1 benches, the  12, 12, 9   .              .           .
                 rounding runs           and 4 pass
R68    ab0a35f   dm_hub_round            9 pass      100%, 100%     28 of 30    19 of 20
B10    ec09641   rowan_dm, stricter      0 of 12     .              .           .
                 memory models
B11    f3bacc4   rowan_dm and revision   11 of 12    .              .           .
                 B, LAST raised, old
                 sequencer
B12    64adfa2   rowan_dm, both repairs  12 pass     99.8%, 99.7%   30 of 30    19 of 20
B13    8c02250   every bench at four     128 pass    .              .           .
                 periods, release 1.2
=====  ========  ======================  ==========  =============  ==========  ===========

Coverage gives lines, then branches. The bar is 26 of 30 overall and 14 of
20 in control logic. From B6 on the hub's own bench is the hub's design bench,
and B6 gives its figures alone, which are what a release counts. The bank's
bench, now an extra bench of the hub, caught none of the hub bench's
survivors. B6 also ran the hub's gatesim, power and IR checks on the layout
of R25 with the new workload: 45.7 mW, drop 0.58% on VDD and 0.55% on VSS. The survivors that remain are listed, with the reason
that no stimulus at the ports can show them, in the bench's README.

B10 and B11 are the new tests on the RTL before the repairs. B10 ran the
bank bench with the memory models that keep read data for one cycle on the
old payload buffer, and every run failed on a wrong level. B11 ran the
registers run with LAST raised from 0 on the old sequencer, which failed at
frame 1452 with ``syn_subcarrier 1, expected 0 from SCHED[0]`` in both
revisions and at all four periods. B12 gives the bank's figures of R108
(record r104_read_word). B13 is ``make bench-periods`` in the release 1.2 pass
(record r126_release_1_2), with the registers run's LAST raises.

3 Own checks
============

C1 ran ``make checks`` on the final databases of commit f68999c in 5 min
42 s. All five checks passed. Flat timing and the clock tree read parasitics
estimated from placement, although the databases were routed.

================================  =========================================
Check                             Result
================================  =========================================
scan shift, every chain           56 chains of 78 to 305 flops, each out
                                  after its length with its polarity
four-state run after reset        every control output known
flat timing, SS                   setup +17.9 ps, hold +35.4 ps
flat timing, FF                   hold +14.8 ps
flat clock tree, SS, TT, FF       insertion 433.3, 338.7, 284.2 ps; skew
                                  38.9, 28.5, 31.7 ps over 14,693 registers
targets                           SLVT 0% at every level and instance,
                                  utilization 54.03% and 52.16%, outline
                                  2.999 to 1, channels 11.02 um
================================  =========================================

C3 ran the same checks inside the clean-checkout run of commit 68b257b
(record r19_clean_signoff) on the final databases of that run, again with
the placement estimate. All five checks passed.

================================  =========================================
Check                             Result
================================  =========================================
scan shift, every chain           56 chains of 78 to 305 flops, each out
                                  after its length with its polarity
four-state run after reset        every control output known
flat timing, SS                   setup +12.7 ps, hold +35.9 ps
flat timing, FF                   hold +14.6 ps
flat clock tree, SS, TT, FF       insertion 434.3, 340.4, 287.1 ps; skew
                                  38.7, 31.0, 34.9 ps over 14,693 registers
targets                           SLVT 0% at every level and instance,
                                  utilization 54.05% and 52.16%, outline
                                  2.999 to 1, channels 11.02 um
================================  =========================================

C4 ran the checks inside the clean-checkout run of commit 575695b (record
r24_clean_signoff) on the same layouts, with every routed level extracted by
the kit's rules. All five checks passed, and the figures that changed are
given in the following table.

================================  =========================================
Check                             Result
================================  =========================================
flat timing, SS                   setup +23.7 ps, hold +30.5 ps
flat timing, FF                   hold +10.8 ps
flat clock tree, SS, TT, FF       insertion 391.1, 294.4, 239.4 ps; skew
                                  53.6, 32.3, 20.9 ps over 14,693 registers
================================  =========================================

C5 ran ``make compare-views`` at commit 4d05066 on the same layouts and
parasitics. It times the top on its partitions' views and sets the worst
path through each partition's inputs and outputs beside the flat run's, at
SS and FF. The table gives the largest differences.

=======================================  ===================================
Paths                                    View slack less flat slack
=======================================  ===================================
partition to partition or top register   -0.7 to +0.3 ps (16 rows at SS,
                                         8 at FF)
top port to hub, hold                    +18.8 ps at SS, +4.0 ps at FF
hub to top port, setup                   +18.0 ps at SS
hub to top port, hold                    -3.2 ps at SS, -1.5 ps at FF
=======================================  ===================================

Port budgets count from the register nearest the mean clock arrival, which
on the views is chosen among the top's own registers and in the flat run
among all of the bank's, so only the port rows differ.

M1 ran ``make compare-models`` at commit 33e474f with the hand-off flow of
the commit that follows it, on the layouts of C4 (record m1_model_compare).
It times every port of the bank on the hand-off models under their
constraints files and flat on the routed bank, in both modes of both
revisions at SS and FF. Every port agreed within the 3 ps tolerance, and the
largest difference was 2.3 ps (scan_in[52], setup, shift, FF). The
integration notes give the table in section 3.

C6, C7 and M2 ran inside the release pass of commit 51aec3a (record
r30_release) on the release databases, which are byte for byte the layouts
of C4. ``make checks`` (C6) passed all five checks with the figures of C4,
``make compare-views`` (C7) gave the rows of C5, and ``make compare-models``
(M2) passed in all eight runs with the largest difference 2.3 ps, as in M1.

C8 and M3 ran on the 1 GHz grade's databases of R42 to R46 (record
r39_grade_signoff). ``make checks GRADE=1ghz`` (C8) passed all five checks:
flat setup +14.3 ps and hold +11.2 ps, clk insertion 378.9 ps and skew
40.5 ps at SS, and SLVT 13.18% in each cluster. ``make compare-models`` (M3)
passed all ten runs of each grade after the model constraints took each
port's clock credit, with the largest difference 2.4 ps at 900 MHz and
2.5 ps at 1 GHz.

C9, M4, M5 and V1 ran inside the release pass of commit 7d206b4 (record
r47_release_1_1). The own checks (C9) and the 1 GHz model comparison (M4)
gave the figures of C8 and M3. M5 compared the rebuilt 900 MHz grade's
models with flat timing (all ten passed, 2.4 ps at most), and V1 checked its
layouts and views against the sums of release 1.0 (51 of 51 identical).

C10, C11, M6, M7 and V2 ran inside the release 1.1.1 pass of commit 2826ea4
(record r52_release_1_1_1), which built both grades from empty. The own
checks gave the figures of C9 at 1 GHz (C10) and of C6 at 900 MHz (C11),
and every comparison of the models with flat timing passed, with the
largest difference 2.5 ps at 1 GHz (M6) and 2.4 ps at 900 MHz (M7). V2
checked both grades' layouts and views against their released sums: 51 of
51 files of release 1.0 and 71 of 71 of release 1.1 identical.

C12, C13, V3, M8 and M9 ran on the spare base and metal revision 1 (record
r62_spare_base), on the layouts of commit ab0a35f. ``make checks`` passed
all five checks at both grades: flat setup +27.2 ps and hold +10.4 ps at
900 MHz (C12), +22.0 ps and +11.6 ps at 1 GHz (C13), insertion 385.1 and
374.3 ps and skew 44.9 and 19.3 ps at SS, chains of 78 to 307 flops, and
15.91% SLVT in the 1 GHz cluster. ``make compare-masks`` (V3) found the
layers below M1 of the A1 hub, the A1 top and the B1 top identical to their
bases at both grades, and again on the ECO of commit 9ad1129 (V4).
``make compare-models`` passed every port of the four
products within 3 ps at 1 GHz (M9) and missed the bound at 900 MHz on
scan_in[40] by 0.1 to 0.2 ps in all four (M8), from the top's port net.


C14, V5 and M10 ran inside the release 1.2 pass of commit 2f240ce (record
r84_release_1_2), on the 1 GHz grade. The own checks passed (C14): flat
setup +22.0 ps and hold +11.6 ps, insertion 374.7 ps and skew 20.1 ps at SS,
chains of 78 to 307 flops and 15.91% SLVT in each cluster. The layers below
M1 of the A1 hub, A1 top and B1 top were identical to their bases (V5), and
every port of the four products' models lay within 3 ps of flat timing
(M10). The 900 MHz own checks (C15) passed in the same pass, and the 900 MHz
models were not compared, because the pass was stopped first.

C16, M11 and V6 ran on the 900 MHz layouts of R96 to R103 (record
r96_top_records). The own checks passed (C16): flat setup +27.2 ps and
hold +10.4 ps at FF, insertion 384.2 ps and skew 44.4 ps at SS, chains of
78 to 307 flops and 0% SLVT. Every port of the four products' models lay
within 3 ps of flat timing (M11), the largest difference being 2.7 ps at
reg_rdata[8], which closes the scan_in[40] miss of M8. The layers below M1
of the A1 hub, A1 top and B1 top were identical to their bases (V6).

C17 to C19, M12, M13, V7 and V8 ran on the layouts of R106 to R125 (record
r104_read_word). The own checks passed at both grades: flat setup +31.4 ps
and hold +11.8 ps at FF at 900 MHz (C17) and +19.9 ps and +8.8 ps at 1 GHz
(C18), insertion 380.4 and 398.0 ps and skew 38.6 and 41.3 ps at SS, chains
of 78 to 307 flops, and 0% and 14.04% SLVT in the final clusters. C19 timed
the resets from their pins to the flops after the capture flops, at most
253.2 ps to the clk flops. Every port of the four products' models lay within
3 ps of flat timing, at most 2.3 ps at 900 MHz (M12) and 2.4 ps at 1 GHz
(M13), and the layers below M1 of the A1 hub, A1 top and B1 top were
identical to their bases (V7, V8).

C20, C21, M14, M15, V9 and V10 ran inside the release 1.2 pass of commit
8c02250 (record r126_release_1_2), which built both grades from empty. The
own checks passed at 1 GHz (C20) and 900 MHz (C21), with the flat timing,
clock tree, targets and scan reports byte for byte those of C18 and C17.
Every port of the four products' models lay within 3 ps of flat timing, at
most 2.4 ps at 1 GHz (M14) and 2.3 ps at 900 MHz (M15), and the layers
below M1 of the A1 hub, A1 top and B1 top were identical to their bases
(V9, V10).
