Trial synthesis: four ways against three
========================================

The first full synthesis of the complete RTL (ORFS synthesis, hierarchy kept, LVT then RVT and SLVT, no adder map) gave 113,868 cells with four ways, more than twice the planned 50,000. The table below is the flow's own unit report (``build/flow/1_synth_units.txt``).

=========== ============ ========= ======== ==========
Unit        Module       Cells     Flops    Area um2
=========== ============ ========= ======== ==========
u_extract   kx_extract   32,351    2,296    3,590.1
u_symtab    kx_symtab    27,787    6,383    3,793.1
u_check     kx_check     23,362    3,604    3,045.2
u_classify  kx_classify  14,356    1,798    1,684.6
u_event     kx_event     12,638    2,195    1,583.2
u_apb       kx_apb       2,697     559      357.4
u_ingress   kx_ingress   664       274      102.8
total                    113,881   17,113   14,159.6
=========== ============ ========= ======== ==========

Two causes were found in the symbol table. Each of the sixteen name macros had its own falling-edge copy of the 256-bit write data and address, which is 4,096 flops for one shared bus. Since only one macro of a way column is written at a time, the wrapper now covers a whole column and its four macros share one set of falling-edge registers. Then, as both sizes sit well above the plan and three ways come nearer to it, ``WAYS`` was set to 3 (twelve name macros, three tag macros, 17 macros in all and 768 names).

=========================================== ========== ========== ===========
Run                                         Cells      Flops      Cell area
=========================================== ========== ========== ===========
Four ways, a wrapper for each name macro    113,881    17,113     14,159.6
Three ways, a wrapper for each way column   101,269    13,670     12,403.8
=========================================== ========== ========== ===========

The extractor and the checker remain the largest units. Their size comes from the byte-parallel scans of the window (every byte's name, value and mark flags, with last-event scans for namespace declarations) and from the attribute buffer's all-pairs compare at ``>``. They were not reduced further in this run.
