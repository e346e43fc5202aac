.. ===========================================================================
.. spare_groups.rst : spare sites and their distance to their units
.. ===========================================================================
.. Written by scripts/spare_report.py from make check-spares; do not edit.

=======================================================================
Spare sites and distances (runs T33 and C33 (release 3.1, clean build))
=======================================================================

Each site holds four groups of spare cells, one of each kind, two tied
low and two tied high (specification, section 11). The places and
distances come from the spare check on the routed databases of runs T33 and C33 (release 3.1, clean build).
A distance is along x plus along y, from a group's middle to the
nearest register of the unit that its site serves; the table gives the
smallest and largest over the site's four groups. Table 1 gives the
tile's sites, Table 2 the top's.

1 Tile
======

=======  ======  ======  ======  ======  ============  ===  ====================================
Site     Unit    Spares  x (um)  y (um)  Nearest, min  max  Kinds and ties
=======  ======  ======  ======  ======  ============  ===  ====================================
ring0    ring    15      983     272     178           191  and low/mux high/wide low/drive high
access1  access  15      1011    91      152           165  and high/mux low/wide high/drive low
access2  access  15      1111    60      230           246  and low/mux high/wide low/drive high
access3  access  15      1101    189     308           324  and high/mux low/wide high/drive low
update0  update  15      811     250     11            12   and low/mux high/wide low/drive high
update1  update  15      961     200     4             12   and high/mux low/wide high/drive low
update2  update  15      911     401     7             17   and low/mux high/wide low/drive high
update3  update  15      1051    469     20            36   and high/mux low/wide high/drive low
lanes0   lanes   15      1091    559     16            23   and low/mux high/wide low/drive high
lanes1   lanes   15      891     620     6             12   and high/mux low/wide high/drive low
lanes2   lanes   15      1071    718     4             8    and low/mux high/wide low/drive high
lanes3   lanes   15      871     801     40            53   and high/mux low/wide high/drive low
bandA0   lanes   15      211     631     44            48   and low/mux high/wide low/drive high
bandA1   lanes   15      461     631     42            48   and high/mux low/wide high/drive low
bandB0   update  15      211     166     30            36   and low/mux high/wide low/drive high
bandB1   update  15      461     166     29            36   and high/mux low/wide high/drive low
queue0   queue   15      991     1058    7             10   and low/mux high/wide low/drive high
fetch0   fetch   15      891     900     9             13   and high/mux low/wide high/drive low
step0    step    15      1111    499     361           370  and low/mux high/wide low/drive high
bandT0   fetch   15      411     1138    27            32   and high/mux low/wide high/drive low
=======  ======  ======  ======  ======  ============  ===  ====================================

2 Top
=====

=======  =========  ======  ======  ======  ============  ===  ====================================
Site     Unit       Spares  x (um)  y (um)  Nearest, min  max  Kinds and ties
=======  =========  ======  ======  ======  ============  ===  ====================================
access0  access     15      1391    1289    54            71   and low/mux high/wide low/drive high
access1  access     15      1461    1338    44            60   and high/mux low/wide high/drive low
access2  access     15      1351    1228    116           131  and low/mux high/wide low/drive high
bcast0   broadcast  15      1261    1240    8             18   and high/mux low/wide high/drive low
bcast1   broadcast  15      1571    1228    25            42   and low/mux high/wide low/drive high
bcast2   broadcast  15      1701    1300    6             12   and high/mux low/wide high/drive low
merge0   merge      15      1311    1550    5             20   and low/mux high/wide low/drive high
merge1   merge      15      1531    1652    9             12   and high/mux low/wide high/drive low
merge2   merge      15      1361    1848    3             16   and low/mux high/wide low/drive high
merge3   merge      15      1611    1950    42            46   and high/mux low/wide high/drive low
ring0    ring       15      1241    1319    122           139  and low/mux high/wide low/drive high
spread0  merge      15      1271    2200    209           220  and high/mux low/wide high/drive low
spread1  merge      15      1661    2249    307           322  and low/mux high/wide low/drive high
=======  =========  ======  ======  ======  ============  ===  ====================================
