.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

Runs of the Base Design
=======================

Each run below decided something, and each has a record of its own in this
folder. Setup and hold are the worst slack at the stated stage with ideal
clocks and placement parasitics, at ss_100C_1v60 with 5% OCV and 3% setup
uncertainty. Area is the standard-cell area with taps. No run has reached
detailed routing, so no DRC count exists yet.

=====  =========  ===================  ==========  ==========  ========  ===================  =====  ===========
Run    Commit     Stage reached        WNS (ns)    TNS (ns)    Hold      Overflow             DRC    Area (um²)
=====  =========  ===================  ==========  ==========  ========  ===================  =====  ===========
R001   b98ccf2+   Global placement     -6.836      -43,304     not kept  not run              none   not kept
R002   b74b795    Global placement     +1.424      0.000       not kept  not run              none   499,884
R003   710cbdd    Global placement     -1.737      -89.154     +0.281    not run              none   516,330
R004   710cbdd    Global route         +0.012      0.000       +0.061    732,921 (188% use)   none   not kept
R005   cdafd93    Global placement     -1.078      -25.799     +0.516    not run              none   481,996
R006   2eb619b    Global placement     -1.363      -67.427     +0.285    not run              none   503,692
R007   027a752    Global placement     -0.407      -0.664      +0.282    not run              none   505,088
=====  =========  ===================  ==========  ==========  ========  ===================  =====  ===========

R001 ran on the RTL as it stood before commit b74b795, with the flow's files
not yet committed. R002 ran on the RTL of commit b74b795, whose trigger
pattern and rule registers were rewritten in commit 4df9c21, so its slack
does not carry over to R003. R005 ran with the flow's thread count lowered to six and R006 repeats its RTL
at the committed eight threads. R004 ran on a copy of the R003 placement, with the chains
stitched and the clock trees built, and its slack is after the clock tree
with placement parasitics.
