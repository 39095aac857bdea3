r37: revision B's ECO on run r33
================================

``make revb-eco revb-checks views-revb handoff-b port-budgets-revb
check-handoff-sdc-revb`` on run r33's routed database at commit 3ddd682. The
ECO and its layout checks passed, the bench on the patched RTL passed its
twelve runs and the k = 31 workload (with the rule of commit 52268ef on the
matrix engine's cycles), the slack-only run passed 36 of 36 slack items, and
the port budgets and the hand-off SDC check passed. The whole sign-off
``signoff run signoff/doa_revb.toml -j 12 --record`` was started twice and
stopped both times within five minutes: first because its hand-off SDC fault
quoted the wrong message (run r33), then because r33's pins had moved. No
verdict; run r39 is revision B on the layout with the released pins.
