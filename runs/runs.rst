Runs
====

One row per run that decided something. Slack is at the slow corner in ps,
from the flow's own report at the stage reached (ideal clocks before the tree,
estimated parasitics throughout); area is the design area that the flow
reports, macros included.

====  =========================  ==========  ========  ========  ========  ==========  =====  ==========
run   what                       stage       WNS       TNS (ns)  hold      overflow    DRC    area (um2)
====  =========================  ==========  ========  ========  ========  ==========  =====  ==========
R01   lane count, both counts    synthesis   --        --        --        --          --     35,691
R02   first full placement       placement   -316.6    -805.8    --        --          --     38,274
R03   clean-checkout placement   placement   -331.8    -98.8     --        --          --     38,176
R03   first clock tree           clock tree  -261.5    -153.1    not run   --          --     --
====  =========================  ==========  ========  ========  ========  ==========  =====  ==========

No run has reached global routing yet, so there is no overflow or DRC figure.
