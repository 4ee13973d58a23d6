Runs
====

One row for each run that reached a stage. WNS and TNS are setup slack at the
slow corner, hold is the worst hold slack at the fast corner, overflow is the
global router's, and DRC counts the detailed router's markers. Area is the
placed standard cells and macros. A dash means the stage does not give the
figure. Each run that decided something has its own record in this folder.

================== ======= ========= ======== ======== ========= ======== === ========== ==============
Run                Commit  Stage     WNS (ns) TNS (ns) Hold (ns) Overflow DRC Area (um2) Record
================== ======= ========= ======== ======== ========= ======== === ========== ==============
beams-2 to beams-5 969274a synthesis -        -        -         -        -   see record beams.rst
part-place-b3      4a20470 placement +0.219   0.00     -         -        -   709,568    part_place.rst
================== ======= ========= ======== ======== ========= ======== === ========== ==============
