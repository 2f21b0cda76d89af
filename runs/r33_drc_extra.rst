r33: the kit's extra DRC rules on release 1.2's top
====================================================

The top's sign-off runs the kit's main deck only, as signoff does at a
release over 10,000 cells. ``make drc-extra`` runs the same configuration
with ``extra_rules = true`` on the top's final GDS. This run took release
1.2's top (r31) through it, in r31's tree, on r31's GDS, after the release
bars and the hand-off, with four jobs::

  make drc-extra DRC_EXTRA_THREADS=4

  PASS  drc          3 of 3 items passed, 2098 s
          note: black boxes, not checked inside: dbt_slice (passed in build/signoff/dbt_slice/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

The deck ran 862 rules. With four jobs the extra rules split into six
parts, which ran side by side on one thread each:

=======  ========  =======  ===================
part     time      markers  memory at the end
=======  ========  =======  ===================
extra0   1,580 s   0        2.2 GB
extra1   418 s     0        0.9 GB
extra2   184 s     0        0.9 GB
extra3   171 s     0        1.0 GB
extra4   1,880 s   0        1.3 GB
extra5   192 s     1        1.6 GB
=======  ========  =======  ===================

The one marker of ``extra5`` is ``M3.d`` (Metal3 area at least 0.144 um2)
on a shape of 0.29 x 0.2 um at (3326.175, 302.0) in the checked GDS, 2 um
inside slice 1's outline, which starts at y = 300. The tool leaves it out
of its count (0 violations), since the slice is a black box here. We
looked the place up in the slice's own GDS: the shape is the Metal3 pad of
one of the slice's ``Via2`` cells, and in the slice it lies on a Metal3
wire from x = 1089.02 to 1093.54 um (0.90 um2), so the full layout has no
small shape there. The slice's own sign-off ran the extra rules on its GDS
(r31) and found nothing. The r09 top had shown seven such markers, where
top routes met slice pins. r30's one-part run showed none.

How it was run
--------------

A first try, ``make drc-extra DRC_EXTRA_THREADS=6`` beside the slice's
sign-off of r31, was stopped after six minutes. Four of its parts then held
35 GB (one alone 13.7 GB), and the kernel ended that part for want of
memory. The sign-off run was not touched. This second run had the machine
nearly to itself (the landing check and the mutant proofs ran beside it
for its first 16 minutes), and a script stood by to stop its parts if less
than 5 GB stayed free. It did not have to, and the run took 35 min.
