# Stages of the update path, shared by the stage table and the path summary

# Stages in the order a slot passes them. Each row names the registers that end the
# stage's paths (a regular expression on the register name) and, where two stages end
# at the same registers, the registers that start its paths.
set stages {
  {"loopback read"       {^u_sequencer\.slot_word}                         {}}
  {"slot decode"         {^u_sequencer\.(update_slot|filter_slot|slot_used|slot_index|slot_align|slot_sample)} {}}
  {"memory reads"        {^u_(ident\.dac_word|precomp\.(ref_word|bank_word))} {}}
  {"sample window"       {^u_ident\.(x|x_previous|z|sample|first)\[}       {}}
  {"prediction products" {^u_ident\.product\[}                             {^u_ident\.(model_tap|x)\[}}
  {"prediction sums"     {^u_ident\.prediction\[}                          {}}
  {"error"               {^u_ident\.error\[}                               {}}
  {"update products"     {^u_ident\.product\[}                             {^u_ident\.(error|x_previous)\[}}
  {"delta"               {^u_ident\.delta\[}                               {}}
  {"accumulator"         {^u_ident\.accumulator\[}                         {}}
  {"rounded tap"         {^u_ident\.model_tap\[}                           {}}
  {"precompensator error"    {^u_precomp\.(error\[|g_lane\[\d+\]\.lane_error)} {}}
  {"precompensator products" {^u_precomp\.g_lane\[\d+\]\.product_(low|high)} {}}
  {"gradient"                {^u_precomp\.g_lane\[\d+\]\.gradient}             {}}
  {"precompensator delta"    {^u_precomp\.delta\[}                             {}}
  {"precompensator accumulator" {^u_precomp\.accumulator\[}                    {}}
}
