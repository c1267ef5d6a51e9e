# The stage table with the bank result register under a name that the
# netlists do not hold.
set stages {
  E0 {^g_ingress\[[01]\]\.u_ingress\.head_(data|valid)}
  E1 {^cmd_(valid|op|id|kind|ray_tag|port|pend|gen)\[}
  E2 {^u_bank[0-3]/e2_}
  E3 {^u_bank[0-3]/(e3_|u_tags\.g_way\[[0-3]\]\.u_sram\.u_macro$)}
  E4 {^u_bank[0-3]/(e4_|u_data\..*\.u_macro$)}
  E5 {^u_bank[0-3]/e5_result_}
  E6 {^lkp[01]_rsp_(data|valid)}
}
