read_db $::env(RIU_RESULTS)/$::env(RIU_STAGE).odb
file mkdir $::env(RIU_BUILD)/def
write_def $::env(RIU_BUILD)/def/$::env(RIU_STAGE).def
