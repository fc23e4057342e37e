# Layout picture

read_db $::env(PICTURE_DB)
save_image -width 700 $::env(PICTURE)
