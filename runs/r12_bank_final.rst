R12: the bank with a clean pending list
=======================================

The bank ran whole once more, without ``--record``, after the stale ``record`` row was removed
from the pending list (``signoff run signoff/ropc_bank.toml -j 6``), on the same layout and RTL as
R10, now compared with the recorded figures of R10.
Its result was not in when this record was written.
