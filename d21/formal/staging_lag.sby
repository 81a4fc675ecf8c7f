[tasks]
lag chain3
lag_all
lag_bmc chain3
delay_unruled chain3

[options]
lag: mode prove
lag: depth 12
lag_all: mode prove
lag_all: depth 12
lag_bmc: mode bmc
lag_bmc: depth 48
delay_unruled: mode bmc
delay_unruled: depth 24

[engines]
smtbmc yices

[script]
lag: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=8
lag_bmc: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=8
lag_all: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=15
delay_unruled: read_slang delay_line.sv clock_gate_open.sv staging_env.sv staging_proof.sv --top staging_proof -G CHAINS=8 -G DELAY_RULE=0
chformal -assert -remove c:*taken_word_loaded c:*word_not_overwritten
chain3: chformal -assert -remove c:*gen_stage?0?.* c:*gen_stage?1?.* c:*gen_stage?2?.*
delay_unruled: chformal -assert -remove c:*gen_chain*
prep -top staging_proof

[files]
delay_line.sv
clock_gate_open.sv
staging_env.sv
staging_proof.sv
