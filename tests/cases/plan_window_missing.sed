/^WINDOW /d
