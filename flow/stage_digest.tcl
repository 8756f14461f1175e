read_db $::env(DIGEST_DB)
write_def $::env(DIGEST_DEF)
