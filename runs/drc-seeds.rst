DRC on further draws of windows
===============================

The sign-off command runs the kit's DRC deck on 36 of the die's 180 windows of 10 um, and
``--seed`` draws other windows. On the final layout of RTL 1d72866 (commit 3b34579, the
layout that signoff-8 judged) we ran the drc check alone four more times, each with its
own seed and output folder, at four jobs each:

::

    signoff run signoff/izumo_mdet.toml --only drc --seed N -j 4 --out build/signoff/drc-seedN

The release runs, signoff-9 and signoff-10, rebuilt the same layout from clean checkouts:
their DEF is byte-identical to the one these draws judged, and KLayout's layout
comparison finds their GDS equal to it (the files differ only in their time stamps).

Results
-------

Every draw passed the drc check with 3 of 3 items: no wire, via or pin of the database
missing from the GDS, no cell differing, and no marker in a rule beyond the stock
classes. The command reports the same note for each draw: "the deck ran on 36 of the
die's 180 windows; --seed draws others". It does not list which windows it drew, so the
overlap between draws is unknown, and five draws of 36 need not cover the whole die.

=========  ===========  ===========  =====================  ==================
run        seed         windows      rules beyond stock     stock markers
=========  ===========  ===========  =====================  ==================
signoff-8  default      36 of 180    none                   27,599
seed 21    21           36 of 180    none                   26,316
seed 22    22           36 of 180    none                   27,755
seed 23    23           36 of 180    none                   29,009
seed 24    24           36 of 180    none                   27,741
=========  ===========  ===========  =====================  ==================

The stock markers fall in the same twelve rules in every draw, all of which stock blocks
break too, so the command does not judge them:

===============  =========  =========  =========  =========  =========
rule             default    seed 21    seed 22    seed 23    seed 24
===============  =========  =========  =========  =========  =========
LIG.S.4-5        2,268      2,101      2,214      2,623      2,271
M1.S.2           2,308      2,101      2,270      2,723      2,301
M4.S.3           14         12         11         10         11
M4.S.4           10         6          5          6          5
M4.S.5           987        1,096      1,082      1,131      1,205
M5.S.5           266        273        256        283        358
V0.S.1           55         52         13         47         28
V2.M3.AUX.2      2,080      2,218      2,261      2,274      2,180
V4.M5.AUX.2      4,370      4,512      4,626      4,558      4,376
V5.M6.AUX.2      5,084      4,485      4,671      5,162      5,423
V6.M7.AUX.2      2,716      2,558      2,724      2,674      2,590
V7.M8.AUX.2      7,441      6,902      7,622      7,518      6,993
===============  =========  =========  =========  =========  =========

No rule outside the stock classes was seen, so nothing in the flow was changed. DRC stays
judged on drawn windows rather than the whole die, and that is listed as open in the
README.
