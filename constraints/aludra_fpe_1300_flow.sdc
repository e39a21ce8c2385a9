# ------------------------------------------------------------------
# aludra_fpe_1300_flow.sdc  Layout constraints of the 1.3 GHz grade
# ------------------------------------------------------------------

set core_func_period 769
source [file join [file dirname [file normalize [info script]]] aludra_fpe_flow.sdc]
