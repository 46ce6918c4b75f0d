# The gate that computes the next req_credit of the bank's input queue, a NOR2 made a NAND2
s/^ NOR2x1_ASAP7_75t_R _42236_ (/ NAND2x1_ASAP7_75t_R _42236_ (/
