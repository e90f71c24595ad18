# tb targets
