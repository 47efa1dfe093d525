# Register names for the RTL check

# Map every array to flip-flops word by word, ahead of the coarse synthesis.
# Its memory passes widen the words (centre, 8 words of 8 bits, became 2 of 32) and fold address
# registers into read ports, so flops came out named for the wide word or not at all.
yosys proc
memory_collect
memory_map

# Keep each state register in its RTL encoding
setattr -set fsm_encoding {"none"} t:*dff* {%co:+[Q]} w:* %i
