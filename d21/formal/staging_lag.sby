[tasks]
lag chain3
lag_all
lag_all_short
lag_all_pdr pdr
lag_bmc chain3
delay_unruled chain3
lag21 gated chain3
lag21_all gated
lag21_all_pdr gated pdr
lag21_shut gated chain3

[options]
lag: mode prove
lag: depth 12
lag_all: mode prove
lag_all: depth 12
lag_all_short: mode prove
lag_all_short: depth 7
pdr: mode prove
lag_bmc: mode bmc
lag_bmc: depth 48
delay_unruled: mode bmc
delay_unruled: depth 24
gated: multiclock on
lag21: mode prove
lag21: depth 24
lag21_all: mode prove
lag21_all: depth 13
lag21_shut: mode bmc
lag21_shut: depth 48

[engines]
~pdr: smtbmc yices
pdr: abc pdr

[script]
lag: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=8
lag_bmc: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=8
lag_all: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=15
lag_all_short: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=15
lag_all_pdr: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=15
delay_unruled: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=8 -G DELAY_RULE=0
lag21: read_slang delay_line.sv clock_gate_latch.sv staging_env.sv staging_proof.sv staging_clock.sv --top staging_clock -G CHAINS=8
lag21_shut: read_slang delay_line.sv clock_gate_latch.sv staging_env.sv staging_proof.sv staging_clock.sv --top staging_clock -G CHAINS=8
lag21_all: read_slang delay_line.sv clock_gate_latch.sv staging_env.sv staging_proof.sv staging_clock.sv --top staging_clock -G CHAINS=15
lag21_all_pdr: read_slang delay_line.sv clock_gate_latch.sv staging_env.sv staging_proof.sv staging_clock.sv --top staging_clock -G CHAINS=15
chformal -assert -remove c:*taken_word_loaded c:*word_not_overwritten
chain3: chformal -assert -remove c:*gen_stage?0?.* c:*gen_stage?1?.* c:*gen_stage?2?.*
delay_unruled: chformal -assert -remove c:*gen_chain*
lag21_shut: chformal -assert -remove c:*gen_chain*
~gated: prep -top staging_proof
gated: prep -top staging_clock
gated: select -assert-count 2 w:step %co:+[CLK] w:step %d
gated: formalff -clk2ff w:step %co:+[CLK] w:step %d
gated: select -assert-none w:step %co:+[CLK] w:step %d

[files]
delay_line.sv
clock_gate_open.sv
clock_gate_latch.sv
staging_env.sv
staging_proof.sv
staging_clock.sv
