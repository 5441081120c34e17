# Macro placements of the 1.1 revision (run R08), cut from its final DEF as a test case of scripts/drop_split.py
    - u_cur_store.u_left.u_macro fakeregfile_64x64 + FIXED ( 0 59136 ) FN ;
    - u_cur_store.u_right.u_macro fakeregfile_64x64 + FIXED ( 16362 59136 ) N ;
    - u_motion.u_above.u_macro fakeram_256x64 + FIXED ( 26730 288 ) N ;
    - u_motion.u_collocated.u_macro fakeram_256x64 + FIXED ( 0 288 ) FN ;
    - u_window.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 28134 63696 ) FN ;
    - u_window.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 56862 63696 ) N ;
    - u_window.g_bank\[2\].u_bank.u_macro fakeram_256x128 + FIXED ( 77598 63696 ) FN ;
    - u_window.g_bank\[3\].u_bank.u_macro fakeram_256x128 + FIXED ( 106326 63696 ) N ;
