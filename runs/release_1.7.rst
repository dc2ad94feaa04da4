Release 1.7: the 4K120 and 4K144 parts
======================================

Release 1.7 builds two parts from one RTL, with 1.6.1's zero-target hold
folded into ``rtl/``. Each part was signed off by ``make signoff-part`` with
``--record`` in the working tree, beside the locked limits: R24 for the
4K120 part (``guillemot_saq``) on ``3194c55``, R25 for the 4K144 part
(``guillemot_saq_4k144``) on ``1a2e49f``. The present flow rebuilds R24's
DEF byte for byte (sha256 ``8b526566c0314f3f``). No release run in a fresh
clone has been made.

=================================  ==================  ==================
item                               R24, 4K120          R25, 4K144
=================================  ==================  ==================
verdict                            ``SIGNOFF PASS``,   ``SIGNOFF OPEN``,
                                   29 passed           28 passed, goals
                                                       open
setup at SS, func and mbist        +98.7 ps            +36.1 ps
hold, worst mode and corner        +0.9 ps             +1.3 ps
capture setup, hold at FF          +1,677.1, +0.9 ps   +1,864.3, +1.3 ps
logic, clock power                 15.95, 3.46 mW      19.76, 4.22 mW
drop at 1.25 times, VDD / VSS      7.91 / 7.29 mV      7.97 / 5.55 mV
mean clk_core arrival at SS        261.7 ps            276.4 ps
(``make clock-skew``)
clock-net cells, hold buffers      790, 1,704          823, 1,550
SLVT, routed utilization           10.2%, 54.70%       19.7%, 55.25%
cells after synthesis              64,954              65,445
=================================  ==================  ==================

Excerpts: ``signoff_R24.txt`` and ``signoff_R25.txt``. The 4K144 part's
record is ``part_4k144.rst``.

Own checks. R24 passed every own check and its bad twin but
``clock-skew``, whose mean of 261.7 ps is over its window of 237.8 to
257.8 ps, ``clock-skew-bad``, whose late-TAP copy could not land inside its
window with a buffer (mended in ``add6a5d``, which also resizes the TAP
branch's head and then fails the check at 26.5 ps on R24's layout), and
``timing-classes-bad``, which had no row to break under the 4K120 part's
bar (mended in ``1a2e49f``). R25 passed every own check and its bad twin but ``clock-skew``, whose mean of 276.4 ps is over the window; the late-TAP copy of ``clock-skew-bad`` landed at 27.7 ps with the TAP branch's head resized.

``make equiv-release`` proved ``rtl/`` equal to 1.6.1's RTL (``d93da10``
with ``eco/rtl.patch``) with the IDs set alike, and its bad case failed.

Not run: the release run of ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone, and ``make signoff`` as one call over both parts; each part's
``signoff-part`` ran on its own, as that target does.
