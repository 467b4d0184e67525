04: early sign-off found unconstrained key inputs
=================================================

``signoff run signoff/acl_bank.toml --early build/acl_bank/repair.odb`` on the first repaired partition:

::

    FAIL  constrained  15 of 19 items passed, 56 s
            fail input_delay/func: 112 inputs have no set_input_delay: key[0], key[100], key[101], key[102], key[103] and 107 more
    FAIL  sdc          18 of 20 items passed, 57 s
            fail driver/func: clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver

The port list ``key_*`` matched ``key_valid`` and ``key_row`` but not the bus ``key``, and the flow had only looked at slack. The list is now ``key*``, and every placement and repair stage stops when ``check_setup`` is not clean and when a constraint matches nothing. The sign-off configuration gained an entry that gives ``clk`` its driver. After the fix the constraint checks passed; the driver item was fixed in the configuration afterwards and has not been rerun on a placed database yet.
