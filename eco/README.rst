Release 1.1 metal change
========================

Release 1.1 accepted data headers of version 0x02 beside 0x01 by a metal-only change of release
1.0's layouts. Its patches, ECO scripts, sign-off configurations and design descriptions are kept
here for reference. They run at commit ``9f23af2``, where ``make release-1.1`` builds the release
from a clean checkout and the files sit at the paths that ``eco.mk`` names
(``signoff/rudp_link_eco1.toml``, ``signoff/rudp_top_eco1.toml``, ``designs/rudp_link_eco1.json``,
``designs/rudp_top_eco1.json``). The record of that release is ``runs/26_release_1_1.rst``.

Since release 1.2 the version check is part of ``rtl/link/link_rx.sv`` and the bench, and both
levels are laid out again from ``rtl/``. Nothing here is part of the build or of CI.
