sell_only
