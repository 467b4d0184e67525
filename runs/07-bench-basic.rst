07: a simulator bug behind the basic run's failure
==================================================

The first integrated bench failed ``test=basic``: under full-rate traffic a key that matched entries 0 and 1 of a row at equal priority returned entry 1's action. Tracing showed the key corrupted inside ``u_bank0``: the key stage before the compare held ``...7448a3ffff`` where the key entering the partition was ``...7448a3d7c8``.

The bench built its probe list as a queue literal ending in ``~base``. For a queue literal element, Verilator 5.046 does not clear the 16 unused bits of the top 32-bit word of a 112-bit value, and its generated code then ORs those bits into the low bits of the partition's key pipeline. AddressSanitizer found no stray write, and neither a behavioural clock gate nor the sign-off flags (``--x-assign unique --x-initial unique``) changed the failure. The bench now passes the value through a named variable. The RTL was not changed.

After the fix every run passes with the default flags and with the sign-off flags, and ``basic`` passes on seeds 1, 7 and 12345, where it had failed with 8, 4 and 2 errors.
