# The gate that computes the next req_credit of the bank's input queue, an AND2 made an OR2
s/^ AND2x4_ASAP7_75t_R _42405_ (/ OR2x2_ASAP7_75t_R _42405_ (/
