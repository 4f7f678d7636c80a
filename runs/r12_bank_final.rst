R12: the bank with a clean pending list
=======================================

The bank ran whole once more, without ``--record``, after the stale ``record`` row was removed
from the pending list (``signoff run signoff/ropc_bank.toml -j 6``), on the same layout and RTL as
R10, now compared with the recorded figures of R10.

It ended in the partition's first sign-off::

    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS ropc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lay within 2% of R10's record. Not applicable: frozen (no ECO on the partition),
antenna (ASAP7 has no antenna rules), rebuilt (no committed views), levels (the partition holds
no hardened block) and faults (no project faults listed).
