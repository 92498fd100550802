# scan shift keeps the base budgets in the ECO revision
source [file join [file dirname [info script]] rockwood_shift.sdc]
