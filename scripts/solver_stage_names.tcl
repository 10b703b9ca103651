# pipeline stages of the solver by instance name; an endpoint is the D pin of a flip-flop or the GATE pin of a
# clock gate
set stages {
    "sequencer"                  {^u_solver\.(g_lane\[\d+\]\.(step|op)|control_step|output_select|recip_column)\[}
    "operand registers"          {^u_solver\.g_lane\[\d+\]\.(a_operand|b_operand|scale|shift|issue|kind|flags|tag)(\[|\$)}
    "lane products"              {^u_solver\.g_lane\[\d+\]\.u_lane\.(product_[a-z]+|[a-z_]+_1)(\[|\$)}
    "lane sums and rounding"     {^u_solver\.g_lane\[\d+\]\.u_lane\.[a-z_]+_2(\[|\$)}
    "lane scaling"               {^u_solver\.g_lane\[\d+\]\.u_lane\.[a-z_]+_3(\[|\$)}
    "lane accumulators"          {^u_solver\.g_lane\[\d+\]\.u_lane\.(g_acc\[\d\]\.)?(acc_real|acc_imag|acc_valid|acc_tag|final_slot|pivot_data)(\[|\$)}
    "reciprocal seed"            {^u_solver\.u_recip\.[a-z_]+_1(\[|\$)}
    "reciprocal error"           {^u_solver\.u_recip\.[a-z_]+_2(\[|\$)}
    "reciprocal product"         {^u_solver\.u_recip\.[a-z_]+_3(\[|\$)}
    "reciprocal rounding"        {^u_solver\.u_recip\.(out_mantissa|out_shift|valid_pipe)\[}
    "reciprocal store"           {^u_solver\.g_ym\[\d+\]\.(stored_mantissa\[|stored_shift\[|u_gate\.)}
    "working register file"      {^u_solver\.g_entry\[\d+\]\.(working_value\[|u_working_gate\.)}
}
