# V2 without resistance, as a session that never set it would leave the
# database, which the check must refuse (exit 1)
[[ord::get_db_tech] findLayer V2] setResistance 0.0
